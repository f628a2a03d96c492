# ==========================================================================
# views.tcl : hand-off views of a routed revision
# ==========================================================================

source flow/settings.tcl

set build    $::env(BUILD)
set kit      $::env(KIT)
set view     $::env(VIEW)
set platform /opt/orfs/flow/platforms/sky130hd
set cell_lib /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views    $build/views
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# A constraint that names nothing is only a warning in OpenSTA. Here it
# stops the view, and so does any other warning or error the SDC gives.
proc read_clean_sdc {sdc} {
    tee -quiet -variable messages "read_sdc $sdc"
    puts $messages
    foreach line [split $messages "\n"] {
        if {[regexp {(WARNING|ERROR|Warning|Error)} $line]} {
            fail "$sdc: $line"
        }
    }
}

# ==========================================================================
# Design
# ==========================================================================

# A Liberty view reads its own corner alone. With both loaded, the fast
# model takes the slow corner's clock-to-output and hides hold misses at
# the top level. An SDC view reads both, as the flow's stages do, so that
# its port budgets name the same reference register.
switch $view {
    lef - lib_ss         { set corners ss }
    lib_ff               { set corners ff }
    sdc_func - sdc_shift { set corners {ss ff} }
    default              { fail "unknown view $view" }
}
array set corner_lib {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}

if {![file exists $build/final.odb]} {
    fail "no routed database $build/final.odb"
}
file mkdir $views

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/$sram_master.lef
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib/$corner_lib($corner)
    read_liberty -corner $corner $kit/${sram_master}_$corner.lib
}
read_db $build/final.odb

# ==========================================================================
# Views
# ==========================================================================

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/teds_demod.lef
    }

    sdc_func - sdc_shift {
        set mode [string range $view 4 end]

        # Revision limits, set before the SDC reads them
        foreach name {HOLD_UNCERTAINTY MAX_TRANSITION} {
            if {[info exists ::env($name)] && $::env($name) ne ""} {
                set ::$name $::env($name)
            }
        }
        set ::clock_tree_built 1
        read_clean_sdc constraints/teds_demod_$mode.sdc

        set sdc $views/teds_demod_$mode.sdc
        write_sdc -no_timestamp $sdc

        # The SRAM derates name the run-time copy of its view, one library
        # for each corner. They are rewritten once, for the macro in any
        # library, so that the file reads with the integrator's views.
        set channel [open $sdc]
        set lines [split [read -nonewline $channel] "\n"]
        close $channel
        set pattern [format {\{[^{}/]+/%s\}} $sram_master]
        set kept {}
        foreach line $lines {
            regsub -all $pattern $line "{*/$sram_master}" line
            if {[string match "set_timing_derate *" $line] && $line in $kept} {
                continue
            }
            lappend kept $line
        }
        set channel [open $sdc w]
        puts $channel [join $kept "\n"]
        close $channel
    }

    lib_ss - lib_ff {
        set corner [string range $view 4 end]
        set spef $build/final_$corner.spef
        if {![file exists $spef]} {
            fail "no parasitics $spef"
        }
        set mode_sdc $views/teds_demod_func.sdc
        if {![file exists $mode_sdc]} {
            fail "no stand-alone SDC $mode_sdc, which view sdc_func writes"
        }

        # The SDC's driving cell on clk would be counted into every arc of
        # the model, so the model is written from the stand-alone SDC less
        # that line, and the clock port is given an ideal edge instead.
        # OpenSTA keeps a driving cell over set_input_transition, so the
        # line has to go before the edge is set.
        set channel [open $mode_sdc]
        set model_lines {}
        foreach line [split [read -nonewline $channel] "\n"] {
            if {![regexp {^set_driving_cell .*\[get_ports \{clk\}\]$} $line]} {
                lappend model_lines $line
            }
        }
        close $channel
        set channel [file tempfile model_sdc /tmp/teds_demod_model.sdc]
        puts $channel [join $model_lines "\n"]
        close $channel
        read_clean_sdc $model_sdc
        file delete $model_sdc

        read_spef $spef
        set_input_transition 0.0 [get_ports clk]
        set clock_slew [get_property [get_ports clk] slew_max]
        if {$clock_slew != 0.0} {
            fail "clk has a slew of $clock_slew at its port, not an ideal edge"
        }
        write_timing_model -library_name teds_demod_$corner $views/teds_demod_$corner.lib
    }
}
puts "view $view written to $views"
