# ==========================================================================
# timing_read.tcl : one mode at one corner on extracted wires
# ==========================================================================

# Run from the root: READ_DATABASE=FILE READ_SPEF=FILE READ_MODE=func|shift
# READ_CORNER=ss|ff READ_OUT=FILE BUILD=DIR THREADS=N, and ECO_LIMITS=reliability
# for the ECO revision's limits. Writes one line of figures to READ_OUT and
# the worst paths beside it (READ_OUT with .rpt).

source flow/load.tcl

foreach name {READ_DATABASE READ_SPEF READ_MODE READ_CORNER READ_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "timing read: $name is not set"
    }
}
set database $::env(READ_DATABASE)
set spef     $::env(READ_SPEF)
set mode     $::env(READ_MODE)
set corner   $::env(READ_CORNER)
set sdc      constraints/teds_demod_$mode.sdc
foreach file [list $database $spef $sdc] {
    if {![file exists $file]} {
        fail "timing read: no $file"
    }
}

# ==========================================================================
# Views, wires and constraints
# ==========================================================================

# The SPEF goes in before the SDC, so that the port budgets take their
# reference registers from the extracted clock arrivals, as the sign-off
# command's sessions do.
read_corner_views $corner
read_db $database
read_spef -corner $corner $spef

if {[info exists ::env(ECO_LIMITS)] && $::env(ECO_LIMITS) eq "reliability"} {
    set ::HOLD_UNCERTAINTY 0.06
    set ::MAX_TRANSITION   1.0
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# ==========================================================================
# Figures
# ==========================================================================

set setup      [sta::worst_slack -max]
set setup_tns  [sta::total_negative_slack -max]
set hold       [sta::worst_slack -min]
set setup_ends [sta::endpoint_violation_count max]
set hold_ends  [sta::endpoint_violation_count min]
set slews      [sta::max_slew_violation_count]
set caps       [sta::max_capacitance_violation_count]
foreach value [list $setup $setup_tns $hold] {
    if {![string is double -strict $value] || abs($value) > 1e30} {
        fail "timing read: $mode at $corner times no path"
    }
}

set out [open $::env(READ_OUT) w]
puts $out [list $mode $corner setup $setup tns $setup_tns hold $hold \
    setup_endpoints $setup_ends hold_endpoints $hold_ends slews $slews caps $caps]
close $out

set report [file rootname $::env(READ_OUT)].rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance >> $report
puts [format "timing read: %s at %s, setup %.4f ns, hold %.4f ns" $mode $corner $setup $hold]
