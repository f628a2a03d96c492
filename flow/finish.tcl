# ==========================================================================
# finish.tcl : fill, supplies, views and parasitics of the routed base
# ==========================================================================

source flow/load.tcl
source flow/route_procs.tcl
load_stage 5_3_route_repair

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ==========================================================================
# Fill
# ==========================================================================

filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

# ==========================================================================
# Views
# ==========================================================================

# Written to finish/, where the closing ECO (eco.tcl with the base's
# limits) reads them and writes the final views beside the stages.
set block [ord::get_db_block]
file mkdir $build/finish
write_routed_views $block $build/finish

# ==========================================================================
# Report
# ==========================================================================

set report $build/reports/finish.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out [format "setup WNS ss      %8.3f ns" [sta::worst_slack -scene ss -max]]
puts $out [format "setup TNS ss      %8.1f ns" [sta::total_negative_slack -scene ss -max]]
puts $out [format "hold WNS ff       %8.3f ns" [sta::worst_slack -scene ff -min]]
puts $out [format "hold TNS ff       %8.3f ns" [sta::total_negative_slack -scene ff -min]]
close $out
puts [exec cat $report]

report_checks -scenes ss -path_delay max -group_path_count 10 -format end >> $report
report_checks -scenes ff -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
