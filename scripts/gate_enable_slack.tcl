# ==========================================================================
# gate_enable_slack.tcl : clock-gate enable slack, one corner a session
# ==========================================================================

# Run as: DATABASE=FILE CORNER=ss|ff|tt [MODE=func|shift] BUILD=DIR THREADS=N
#         openroad -no_init -no_splash -exit scripts/gate_enable_slack.tcl

source flow/load.tcl

foreach name {DATABASE CORNER} {
    if {![info exists ::env($name)]} {
        fail "gate-slack: $name is not set"
    }
}
if {![file exists $::env(DATABASE)]} {
    fail "gate-slack: no database $::env(DATABASE)"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

read_corner_views $::env(CORNER)
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints constraints/teds_demod_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Copies of a gate are named after it with _clone_N, and share its row.
set worst {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} continue
    regsub {_clone_[0-9]+$} [$inst getName] {} gate
    set pin [get_pins [$inst getName]/GATE]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        fail "gate-slack: [$inst getName]/GATE is not timed (setup '$setup', hold '$hold')"
    }
    if {[dict exists $worst $gate]} {
        lassign [dict get $worst $gate] copies old_setup old_hold
        dict set worst $gate [list [incr copies] [expr {min($setup, $old_setup)}] [expr {min($hold, $old_hold)}]]
    } else {
        dict set worst $gate [list 1 $setup $hold]
    }
}
if {![dict size $worst]} {
    fail "gate-slack: $::env(DATABASE) holds no clock gate"
}

puts [format "%-58s %6s %10s %10s" "gate ($mode, $::env(CORNER))" copies "setup ns" "hold ns"]
foreach gate [lsort [dict keys $worst]] {
    lassign [dict get $worst $gate] copies setup hold
    puts [format "%-58s %6d %10.3f %10.3f" $gate $copies $setup $hold]
}
