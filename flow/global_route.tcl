# ==========================================================================
# global_route.tcl : global routing, antenna repair and routed timing
# ==========================================================================

source flow/load.tcl
source flow/clock_level.tcl
source flow/route_procs.tcl
source flow/hold_procs.tcl
load_corner_stage 4_1_cts ss

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ==========================================================================
# Routing
# ==========================================================================

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Run a global_route command and stop the stage on overflow, whether the
# router ends in an error or returns with congestion left. Up to
# pin_overflow_limit units are passed on as a listed miss: they lie in the
# cells at the data-pin edges of the centre pair and the south row, where a
# macro edge leaves one or two vertical tracks, and the detailed router and
# the sign-off routing check judge them. ALLOW_OVERFLOW=1 passes any amount.
proc route_without_overflow {args} {
    if {[catch {tee -variable messages "global_route -allow_congestion $args"} error]} {
        fail "global route: $error"
    }
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
        fail "global route: no congestion report in its output"
    }
    if {$overflow > 0} {
        if {$overflow <= $::pin_overflow_limit ||
            ([info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW) eq "1")} {
            puts "MISS global route left an overflow of $overflow"
            return
        }
        fail "global route left an overflow of $overflow"
    }
    puts "global route: no overflow"
}

file mkdir $build/reports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
route_without_overflow -congestion_iterations 10 -verbose \
    -congestion_report_file $build/reports/congestion_route.rpt

# ==========================================================================
# Antennas
# ==========================================================================

# The pin-edge overflow that the first route passes on would stop the
# reroutes of antenna repair, so they may leave congestion too.
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
check_placement

# ==========================================================================
# Clock levelling
# ==========================================================================

# The tree stage chose its delay cells on placement estimates, which read
# the tap arrivals much farther from their extracted values than the global
# route does. The taps are levelled again on the routes.
# The delay cells are legalised and routed with the repair buffers below.
# A padded tap may stand up to tap_tolerance above the latest here. Taking
# many pads out at once loads the trunk again and slows every tap, and the
# levelling then swings between rounds instead of settling.
level_clock_taps [clock_taps [ord::get_db_block]] -global_routing $tap_tolerance

# ==========================================================================
# Routed timing
# ==========================================================================

estimate_parasitics -global_routing
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $route_setup_margin -max_passes $repair_passes

# Repair buffers are legalised and their nets routed again.
global_route -start_incremental
detailed_placement
route_without_overflow -end_incremental -verbose \
    -congestion_report_file $build/reports/congestion_repair.rpt
check_placement
estimate_parasitics -global_routing

# ==========================================================================
# Hold
# ==========================================================================

# Hold is repaired at ff alone (hold_procs.tcl) on these routes, which the
# hold session reads from the router's segments file, so that it times the
# same wires.
set setup [dict create setup_before [setup_reading] setup_changed -]
write_db $build/5_1_global_route_before_hold.odb
grt::write_segments $build/5_1_global_route_before_hold.segments
global_route -start_incremental
set hold [repair_hold_at_ff $build/5_1_global_route_before_hold.odb $build/reports/global_route_hold \
    [dict create mode func parasitics global_routing routes $build/5_1_global_route_before_hold.segments \
        margin $hold_margin free_scan 1]]
detailed_placement
route_without_overflow -end_incremental -verbose \
    -congestion_report_file $build/reports/congestion_hold.rpt
check_placement
estimate_parasitics -global_routing

dict set setup setup_after_hold [setup_reading]
if {[setup_worse [dict get $setup setup_before] [dict get $setup setup_after_hold]]} {
    set block [ord::get_db_block]
    set cells [cell_record $block]
    repair_timing -setup -setup_margin $route_setup_margin -max_passes $repair_passes
    global_route -start_incremental
    detailed_placement
    route_without_overflow -end_incremental -verbose \
        -congestion_report_file $build/reports/congestion_setup.rpt
    check_placement
    estimate_parasitics -global_routing
    dict set setup setup_changed [cells_changed $block $cells]
}
check_constraints
dict set setup setup_after [setup_reading]

# ==========================================================================
# Report
# ==========================================================================

# The hold session's reading at ff and its worst paths follow those at ss.
set report $build/reports/global_route.rpt
set out [open $report w]
puts $out [hold_repair_lines [keep_hold_figures 5_1_global_route $hold $setup]]
close $out
puts [exec cat $report]

report_checks -path_delay max -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set out [open $report a]
puts $out [exec cat $build/reports/global_route_hold.rpt]
close $out

save_stage 5_1_global_route
