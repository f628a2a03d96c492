# ==========================================================================
# load.tcl : views, constraints and checks shared by the stages
# ==========================================================================

source flow/settings.tcl

set build    $::env(BUILD)
set platform /opt/orfs/flow/platforms/sky130hd
set cell_lib /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib
set_thread_count $::env(THREADS)

# Stop the stage with a line that CI and the logs can find.
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# ==========================================================================
# Views
# ==========================================================================

# The SRAM has a typical view only, so both corners read a copy of it, and
# the SDC derates it.
proc read_views {} {
    global platform cell_lib build sram_master
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $build/kit/$sram_master.lef

    define_corners ss ff
    read_liberty -corner ss $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner ss $build/kit/${sram_master}_ss.lib
    read_liberty -corner ff $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner ff $build/kit/${sram_master}_ff.lib
}

# One corner alone, for a session that times that corner. With both loaded,
# a generated clock takes the slow corner's source latency at the fast one.
proc read_corner_views {corner} {
    global platform cell_lib build sram_master
    set libraries {
        ss  sky130_fd_sc_hd__ss_100C_1v60.lib
        ff  sky130_fd_sc_hd__ff_n40C_1v95.lib
        tt  sky130_fd_sc_hd__tt_025C_1v80.lib
    }
    if {![dict exists $libraries $corner]} {
        fail "corner: '$corner' is not one of [dict keys $libraries]"
    }
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $build/kit/$sram_master.lef
    define_corners $corner
    read_liberty -corner $corner $cell_lib/[dict get $libraries $corner]
    read_liberty -corner $corner $build/kit/${sram_master}_$corner.lib
}

# ==========================================================================
# Constraints
# ==========================================================================

# A constraint that names nothing is a warning in OpenSTA. Here it stops the
# stage, and so does any other warning or error the SDC gives.
proc read_constraints {{sdc constraints/teds_demod_func.sdc}} {
    global platform
    tee -quiet -variable messages "read_sdc $sdc"
    puts $messages
    foreach line [split $messages "\n"] {
        if {[regexp {(WARNING|ERROR|Warning|Error)} $line]} {
            fail "$sdc: $line"
        }
    }

    source $platform/setRC.tcl
    set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
}

# The seven single-port SRAMs have their port-1 clock tied low in the RTL
# wrapper, which check_setup lists as unclocked register pins. That list is
# passed when it holds nothing else; every other finding stops the stage.
proc check_constraints {} {
    tee -quiet -variable messages "check_setup -verbose"
    set findings {}
    set heading ""
    foreach line [split $messages "\n"] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set heading $line
            continue
        }
        if {[string match "*unclocked register*" $heading] && [string match "*u_macro/clk1" [string trim $line]]} {
            continue
        }
        lappend findings "$heading [string trim $line]"
    }
    if {[llength $findings]} {
        puts $messages
        fail "check_setup: [llength $findings] findings, e.g. [lindex $findings 0]"
    }
    puts "check_setup clean apart from tied SRAM port-1 clocks"
}

# ==========================================================================
# Stages
# ==========================================================================

proc load_stage {name} {
    global build
    read_views
    read_db $build/$name.odb
    read_constraints
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# ==========================================================================
# Timing reading
# ==========================================================================

# Times a routed database in each mode at ss and ff, one session each
# (flow/timing_read.tcl), with its SPEF files prefix_ss.spef and
# prefix_ff.spef. The sessions run side by side and write out_prefix_MODE_CORNER
# .txt and .rpt. Returns a dict of figures by "MODE CORNER".
proc read_timing {database prefix out_prefix} {
    set threads [expr {max(1, $::env(THREADS) / 4)}]
    set limits [expr {[info exists ::eco_limits] ? $::eco_limits : "base"}]
    set channels {}
    foreach mode {func shift} {
        foreach corner {ss ff} {
            set out ${out_prefix}_${mode}_$corner.txt
            file delete $out
            set command [list env READ_DATABASE=$database READ_SPEF=${prefix}_$corner.spef \
                READ_MODE=$mode READ_CORNER=$corner READ_OUT=$out THREADS=$threads ECO_LIMITS=$limits \
                openroad -exit -no_init -no_splash flow/timing_read.tcl >& ${out_prefix}_${mode}_$corner.log]
            lappend channels [list $mode $corner $out [open |$command w]]
        }
    }
    set figures [dict create]
    set failed {}
    foreach item $channels {
        lassign $item mode corner out channel
        if {[catch {close $channel}] || ![file exists $out]} {
            lappend failed "$mode $corner"
            continue
        }
        set in [open $out]
        set line [gets $in]
        close $in
        if {[lrange $line 0 1] ne [list $mode $corner] || [llength $line] != 16} {
            lappend failed "$mode $corner"
            continue
        }
        dict set figures "$mode $corner" [lrange $line 2 end]
    }
    if {[llength $failed]} {
        fail "timing read of $database failed for: [join $failed {, }] (see ${out_prefix}_*.log)"
    }
    return $figures
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
