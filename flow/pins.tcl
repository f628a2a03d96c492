# ==========================================================================
# pins.tcl : port placement by interface and edge
# ==========================================================================

source flow/load.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east  [microns [$core xMax]]
set core_north [microns [$core yMax]]

proc sram_box {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    fail "no SRAM matches $pattern"
}

proc ports {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        fail "no port matches $patterns"
    }
    return $names
}

# ==========================================================================
# Edge spans
# ==========================================================================

lassign [sram_box *u_grid_ram3*]  - - - south_top
lassign [sram_box *u_grid_ram0*]  - north_bottom - -
lassign [sram_box *u_apri_ram1*]  - - south_row_east -
lassign [sram_box *u_apri_ram2*]  - centre_bottom - centre_top

# Clock, reset and AXI phase share the corner, west of the south row.
set corner_west [expr {$core_west + 5.0}]
set corner_east [expr {$core_west + $south_row_start - 10.0}]

# Scan sits at the south end of the west edge, below the band.
set scan_south [expr {$core_south + 20.0}]
set scan_north [expr {$south_top - 20.0}]

# The front end faces the band between the outer rows.
set fe_south [expr {$south_top + 20.0}]
set fe_north [expr {$north_bottom - 20.0}]

# The decoder ports take the channels above and below the east centre SRAM.
set llr_south  [expr {$centre_top + 5.0}]
set llr_north  [expr {$north_bottom - 5.0}]
set apri_south [expr {$core_south + 5.0}]
set apri_north [expr {$centre_bottom - 5.0}]

# AXI takes the open span east of the south row.
set axi_west [expr {$south_row_east + 10.0}]
set axi_east [expr {$core_east - 5.0}]

set_io_pin_constraint -pin_names [ports {clk rst_n aclk_phase}] -region bottom:$corner_west-$corner_east
set_io_pin_constraint -pin_names [ports {test_mode scan_en scan_in* scan_out*}] -region left:$scan_south-$scan_north
set_io_pin_constraint -pin_names [ports {fe_*}] -region left:$fe_south-$fe_north
set_io_pin_constraint -pin_names [ports {llr_*}] -region right:$llr_south-$llr_north
set_io_pin_constraint -pin_names [ports {apri_*}] -region right:$apri_south-$apri_north
set_io_pin_constraint -pin_names [ports {s_axi_* irq}] -region bottom:$axi_west-$axi_east

place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers_south -min_distance 2 -min_distance_in_tracks

# ==========================================================================
# Check
# ==========================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    fail "unplaced ports: $unplaced"
}

save_stage 2_3_pins
