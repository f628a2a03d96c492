# ==========================================================================
# shift_hold.tcl : hold repair in scan shift mode
# ==========================================================================

source flow/load.tcl

# The earlier stages repair hold with the func constraints and the scan
# controls free. In shift mode the AXI inputs count from the mean arrival
# at the clk registers, and the AXI registers, behind the aclk gate, are
# clocked later than that mean, which can leave hold short there at ff.
# The shift constraints cannot replace the func ones in one session, so
# this stage is a session of its own.
read_views
read_db $build/5_1_global_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/teds_demod_shift.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ==========================================================================
# Repair
# ==========================================================================

estimate_parasitics -global_routing
set before [list [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min] \
    [sta::endpoint_violation_count min] [sta::worst_slack -scene ss -max]]

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
if {[catch {tee -variable messages "global_route -end_incremental -allow_congestion -verbose"} error]} {
    fail "global route: $error"
}
check_placement

estimate_parasitics -global_routing
set after [list [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min] \
    [sta::endpoint_violation_count min] [sta::worst_slack -scene ss -max]]

# ==========================================================================
# Report
# ==========================================================================

set report $build/reports/shift_hold.rpt
set out [open $report w]
puts $out [format "%-26s %9s %9s" "shift mode" before after]
foreach label {"hold WNS ss (ns)" "hold WNS ff (ns)" "hold endpoints" "setup WNS ss (ns)"} old $before new $after {
    set style [expr {[string match *WNS* $label] ? "%9.3f" : "%9d"}]
    puts $out [format "%-26s $style $style" $label $old $new]
}
close $out
puts [exec cat $report]
report_checks -scenes ff -path_delay min -group_path_count 5 -format end >> $report

save_stage 5_1_shift_hold
