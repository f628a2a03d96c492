# ==========================================================================
# pdn.tcl : rails, straps, SRAM ring connections and supply checks
# ==========================================================================

source flow/load.tcl
load_stage 2_4_taps

set block [ord::get_db_block]

# ==========================================================================
# Supply nets
# ==========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# The met5 straps are the chip's power straps and the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ==========================================================================
# SRAM rings
# ==========================================================================

# The met5 straps cross every SRAM and land on the vertical met4 sides of
# its vccd1 and vssd1 rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ==========================================================================
# Checks
# ==========================================================================

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    fail "[llength $open_pins] supply pins unconnected, e.g. [lrange $open_pins 0 4]"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        fail "power grid of $net: $result"
    }
}

save_stage 2_5_pdn
