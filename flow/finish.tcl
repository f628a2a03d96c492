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

# Each mode and corner in a session of its own, as sign-off times them
set figures [read_timing $build/finish/final.odb $build/finish/final $build/reports/finish_timing]
set report $build/reports/finish.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out [format "%-14s %10s %10s %10s %8s" "mode, corner" "setup" "TNS" "hold" "slew"]
dict for {key values} $figures {
    puts $out [format "%-14s %10.4f %10.3f %10.4f %8d" $key [dict get $values setup] [dict get $values tns] \
        [dict get $values hold] [dict get $values slews]]
}
close $out
puts [exec cat $report]

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
