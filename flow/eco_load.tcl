# ==========================================================================
# eco_load.tcl : database, limits and figures shared by the ECO stages
# ==========================================================================

source flow/load.tcl
source flow/route_procs.tcl

# Reads a database with the reliability review's limits, read by both
# modes' SDC, and propagated clocks. Returns the block.
proc load_eco_database {database} {
    global signal_layers clock_layers
    read_views
    read_db $database
    set ::HOLD_UNCERTAINTY 0.06
    set ::MAX_TRANSITION   1.0
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    return [ord::get_db_block]
}

# Slew violations, setup WNS at ss, hold WNS at ss and ff, hold endpoints
proc figures {} {
    return [list [sta::max_slew_violation_count] [sta::worst_slack -scene ss -max] \
        [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min] [sta::endpoint_violation_count min]]
}
