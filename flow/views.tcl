# ==========================================================================
# views.tcl : hand-off views of the routed block
# ==========================================================================

source flow/settings.tcl

set build    $::env(BUILD)
set view     $::env(VIEW)
set platform /opt/orfs/flow/platforms/sky130hd
set cell_lib /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views    $build/views
set_thread_count $::env(THREADS)
file mkdir $views

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# ==========================================================================
# Design
# ==========================================================================

# One corner is read in each session. With both loaded, the fast timing
# view takes the slow corner's clock-to-output and hides hold misses at
# the top level.
array set corner_lib {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set corner [expr {[string match lib_* $view] ? [string range $view 4 end] : "ss"}]
if {![info exists corner_lib($corner)]} {
    fail "unknown view $view"
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/kit/$sram_master.lef
read_liberty $cell_lib/$corner_lib($corner)
read_liberty $build/kit/${sram_master}_$corner.lib

if {![file exists $build/final.odb]} {
    fail "no routed database $build/final.odb"
}
read_db $build/final.odb

set ::clock_tree_built 1
read_sdc constraints/teds_demod_func.sdc

# ==========================================================================
# Views
# ==========================================================================

switch -glob $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/teds_demod.lef
    }
    lib_* {
        set spef $build/final_$corner.spef
        if {![file exists $spef]} {
            fail "no parasitics $spef"
        }
        read_spef $spef
        # The SDC's driving cell on clk would be counted into every arc of
        # the model, so the clock port is given an ideal edge instead.
        set_input_transition 0.0 [get_ports clk]
        write_timing_model -library_name teds_demod_$corner $views/teds_demod_$corner.lib
    }
    netlist {
        write_verilog $views/teds_demod.v
    }
    sdc {
        write_sdc -no_timestamp $views/teds_demod_func.sdc
    }
    default {
        fail "unknown view $view"
    }
}
puts "view $view written to $views"
