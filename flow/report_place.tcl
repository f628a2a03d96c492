# ==========================================================================
# report_place.tcl : placed timing and area at the slow corner
# ==========================================================================

set report $build/reports/place.rpt
file mkdir [file dirname $report]

set wns [sta::worst_slack -scene ss -max]
set tns [sta::total_negative_slack -scene ss -max]
set hold [sta::worst_slack -scene ff -min]

set cell_area 0.0
set core [[ord::get_db_block] getCoreArea]
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]

set out [open $report w]
puts $out [format "setup WNS ss      %8.3f ns" $wns]
puts $out [format "setup TNS ss      %8.1f ns" $tns]
puts $out [format "hold WNS ff       %8.3f ns" $hold]
puts $out [format "cell area         %8.0f um2" $cell_area]
puts $out [format "utilization       %8.1f %%" [expr {100.0 * $cell_area / $free_area}]]
close $out
puts [exec cat $report]

report_checks -scenes ss -path_delay max -group_path_count 10 -format end >> $report
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_checks -scenes ff -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
