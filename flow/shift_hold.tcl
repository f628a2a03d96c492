# ==========================================================================
# shift_hold.tcl : hold repair in scan shift mode
# ==========================================================================

source flow/load.tcl
source flow/route_procs.tcl
source flow/hold_procs.tcl

# The earlier stages repair hold with the func constraints and the scan
# controls free. In shift mode the AXI inputs count from the mean arrival
# at the clk registers, and the AXI registers, behind the aclk gate, are
# clocked later than that mean, which can leave hold short there at ff.
# The shift constraints cannot replace the func ones in one session, so the
# hold session reads them alone. This session judges setup in func at ss,
# where a hold buffer on a shared path costs the most.
#
# The incremental route after the hold buffers can stop in the router's 3D
# maze stage (GRT-0183, heap underflow), an OpenROAD fault after which the
# session's router and parasitics can't be used. The repaired placement is
# then written and routed from scratch by a second session of this script
# (SHIFT_HOLD_RESUME=1), which carries on from there.
set resumed [expr {[info exists ::env(SHIFT_HOLD_RESUME)] && $::env(SHIFT_HOLD_RESUME) eq "1"}]
read_corner_views ss
read_db $build/[expr {$resumed ? "5_1_shift_hold_placed" : "5_1_global_route"}].odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ==========================================================================
# Repair
# ==========================================================================

# The routes are the global route stage's, read from the database's guides,
# and the hold session reads them from the router's segments file.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$resumed} {
    set property [odb::dbStringProperty_find $block "shift hold resume"]
    if {$property eq "NULL"} {
        fail "shift hold: $build/5_1_shift_hold_placed.odb holds no repair figures"
    }
    lassign [$property getValue] hold setup
    odb::dbProperty_destroy $property
    if {[catch {tee -variable messages "global_route -allow_congestion -congestion_iterations 10 -verbose"} error]} {
        fail "global route: $error"
    }
} else {
    global_route -start_incremental
    estimate_parasitics -global_routing
    set setup [dict create setup_before [setup_reading] setup_changed -]
    file mkdir $build/reports
    grt::write_segments $build/5_1_shift_hold_before_hold.segments
    set hold [repair_hold_at_ff $build/5_1_global_route.odb $build/reports/shift_hold_hold \
        [dict create mode shift parasitics global_routing routes $build/5_1_shift_hold_before_hold.segments \
            margin $hold_margin free_scan 0]]

    detailed_placement
    if {[catch {tee -variable messages "global_route -end_incremental -allow_congestion -verbose"} error]} {
        if {![string match *GRT-0183* $error]} {
            fail "global route: $error"
        }
        puts "global route: the incremental route stopped ($error); the placement is routed in a new session"
        odb::dbStringProperty_create $block "shift hold resume" [list $hold $setup]
        write_db $build/5_1_shift_hold_placed.odb
        set resume_log $build/logs/5_1_shift_hold_resume.log
        if {[catch {exec env SHIFT_HOLD_RESUME=1 openroad -no_init -no_splash -exit -threads $::env(THREADS) \
                -log $resume_log flow/shift_hold.tcl >@ stdout 2>@ stderr} error]} {
            fail "shift hold: the second session failed (log $resume_log): $error"
        }
        exit
    }
}
check_placement
estimate_parasitics -global_routing

dict set setup setup_after_hold [setup_reading]
if {[setup_worse [dict get $setup setup_before] [dict get $setup setup_after_hold]]} {
    set cells [cell_record $block]
    repair_timing -setup -setup_margin $route_setup_margin -max_passes $repair_passes
    global_route -start_incremental
    detailed_placement
    if {[catch {tee -variable messages "global_route -end_incremental -allow_congestion -verbose"} error]} {
        fail "global route: $error"
    }
    check_placement
    estimate_parasitics -global_routing
    dict set setup setup_changed [cells_changed $block $cells]
}
dict set setup setup_after [setup_reading]

# ==========================================================================
# Report
# ==========================================================================

set report $build/reports/shift_hold.rpt
set out [open $report w]
puts $out [hold_repair_lines [keep_hold_figures 5_1_shift_hold $hold $setup]]
puts $out [exec cat $build/reports/shift_hold_hold.rpt]
close $out
puts [exec cat $report]

save_stage 5_1_shift_hold
