# ==========================================================================
# detail_route.tcl : detailed routing and antenna check
# ==========================================================================

source flow/load.tcl
source flow/route_procs.tcl
load_stage 5_1_shift_hold

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ==========================================================================
# Routing
# ==========================================================================

file mkdir $build/reports
set top_layer [lindex $signal_layers end]
# The routing layers come from set_routing_layers in load_stage.
set route_options [list -via_in_pin_top_layer $top_layer -output_drc $build/reports/route_drc.rpt -verbose 1 \
    -droute_end_iter $route_iterations]

set markers [route_and_count $route_options]

# ==========================================================================
# Antennas
# ==========================================================================

# Counted only. A repair here lets its legalizer move routed cells, which
# sends the router back to tens of thousands of violations. The route
# repair stage repairs them on the routed wires with every cell locked and
# no added margin.
set antenna_nets [check_antennas -report_file $build/reports/antenna_route.rpt]

# ==========================================================================
# Report
# ==========================================================================

# Markers and antenna breaks are judged by the sign-off routing and antenna
# checks on the final database. Here they are only counted.
set out [open $build/reports/detail_route.rpt w]
puts $out "DRC markers      $markers"
puts $out "antenna nets     $antenna_nets"
close $out
puts "route: $markers DRC markers, $antenna_nets nets break the antenna rule"

save_stage 5_2_detail_route
