# ==========================================================================
# eco_load.tcl : database and limits shared by the ECO stages
# ==========================================================================

source flow/load.tcl
source flow/route_procs.tcl

# The two stages serve two ECOs on a routed database:
#   ECO_LIMITS reliability  the ECO revision: hold uncertainty 0.06 ns and
#                           a 1.0 ns transition cap (the default)
#   ECO_LIMITS base         the base revision's closing ECO: the base's own
#                           limits, as its SDC sets them
# ECO_NAME names the stages' files in their build folder (default eco).
set eco_limits [expr {[info exists ::env(ECO_LIMITS)] ? $::env(ECO_LIMITS) : "reliability"}]
if {$eco_limits ni {reliability base}} {
    fail "ECO_LIMITS $eco_limits is neither reliability nor base"
}
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]

# Reads a database with the limits of the ECO, read by both modes' SDC,
# and propagated clocks, with both corners' views or the one named.
# Returns the block.
proc load_eco_database {database {corner ""}} {
    global signal_layers clock_layers
    if {$corner eq ""} {
        read_views
    } else {
        read_corner_views $corner
    }
    read_db $database
    if {$::eco_limits eq "reliability"} {
        set ::HOLD_UNCERTAINTY 0.06
        set ::MAX_TRANSITION   1.0
    }
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    return [ord::get_db_block]
}
