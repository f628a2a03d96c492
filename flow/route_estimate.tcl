# ==========================================================================
# route_estimate.tcl : global-route congestion of the placed design
# ==========================================================================

source flow/load.tcl
load_stage 3_3_place_detail

# Flat blocks with SRAMs route globally with these adjustments. The report
# is an estimate, and no database is written.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

file mkdir $build/reports
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
puts [format "after global route: setup WNS at ss %.3f ns, TNS %.1f ns" \
    [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max]]
