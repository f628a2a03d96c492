# ==========================================================================
# route_repair.tcl : setup, hold and antenna repair on the routed database
# ==========================================================================

source flow/load.tcl
source flow/route_procs.tcl
load_stage 5_2_detail_route

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports

# ==========================================================================
# Extracted timing
# ==========================================================================

# Repair works on the extracted wires. Nets that it changes are estimated
# from their placement until the finish stage extracts them again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $extraction_rules ss]

set cells_before [cell_record $block]
set before [list [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
    [sta::worst_slack -scene ff -min]]

# ==========================================================================
# Repair
# ==========================================================================

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set route_repair_passes 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes $route_repair_passes

unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]

legalize_changed $block $cells_before

# ==========================================================================
# Routing of the touched nets
# ==========================================================================

lassign [clear_touched_wires $block $cells_before] touched_cells touched_nets
puts "route repair: $touched_cells cells added, resized or moved, $touched_nets nets to route again"

global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $build/reports/congestion_route_repair.rpt

set route_options [list -via_in_pin_top_layer [lindex $signal_layers end] \
    -output_drc $build/reports/route_repair_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
set markers [route_and_count $route_options]

# ==========================================================================
# Antennas
# ==========================================================================

lassign [repair_routed_antennas $block $antenna_rounds $antenna_margin_route $route_options \
    $build/reports/antenna_route_repair.rpt $markers] antenna_before antenna_nets diodes_added markers

# ==========================================================================
# Report
# ==========================================================================

extract_parasitics -ext_model_file [dict get $extraction_rules ss]
set after [list [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
    [sta::worst_slack -scene ff -min]]

set out [open $build/reports/route_repair.rpt w]
puts $out [format "%-22s %10s %10s" "" before after]
foreach label {"setup WNS ss ns" "setup TNS ss ns" "hold WNS ff ns"} first $before second $after {
    puts $out [format "%-22s %10.3f %10.3f" $label $first $second]
}
puts $out "cells touched     $touched_cells"
puts $out "DRC markers       $markers"
puts $out "antenna nets      $antenna_before before repair, $antenna_nets after"
puts $out "diodes added      $diodes_added"
close $out
puts [exec cat $build/reports/route_repair.rpt]

save_stage 5_3_route_repair
