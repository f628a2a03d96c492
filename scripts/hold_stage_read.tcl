# ==========================================================================
# hold_stage_read.tcl : the tree stage's hold reading, buffers removed
# ==========================================================================

# Run from the root: DATABASE=FILE (the tree stage's database)
# CORNERS="ff" or "ss ff" OUT=FILE BUILD=DIR THREADS=N. Removes every hold
# buffer and reads hold at ff as the stage's repair does (func constraints,
# scan controls free, placement parasitics), then writes the endpoints
# under the stage's hold margin by capture clock to OUT.

source flow/load.tcl

foreach name {DATABASE CORNERS OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "hold stage read: $name is not set"
    }
}
set database $::env(DATABASE)
set corners  $::env(CORNERS)
if {$corners ni {ff {ss ff}}} {
    fail "hold stage read: CORNERS is '$corners', not 'ff' or 'ss ff'"
}
if {![file exists $database]} {
    fail "hold stage read: no $database"
}

# ==========================================================================
# Design
# ==========================================================================

if {$corners eq "ff"} {
    read_corner_views ff
} else {
    read_views
}
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# remove_buffers with no name removes every buffer, the clock tree's too,
# so the list is checked first.
set names [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]
if {![llength $names]} {
    fail "hold stage read: no hold buffer in $database"
}
set cells_before [llength [[ord::get_db_block] getInsts]]
remove_buffers {*}$names
set removed [expr {$cells_before - [llength [[ord::get_db_block] getInsts]]}]
if {$removed != [llength $names]} {
    fail "hold stage read: removed $removed cells for [llength $names] hold buffers"
}

unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# ==========================================================================
# Reading
# ==========================================================================

set path_ends [find_timing_paths -path_delay min -corner ff -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]
set counts [dict create]
set worst  [dict create]
foreach path_end $path_ends {
    set clock [get_property [get_property $path_end endpoint_clock] full_name]
    set slack [get_property $path_end slack]
    dict incr counts $clock
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
    }
}

set out [open $::env(OUT) w]
puts $out "# Hold at ff under the $hold_margin ns margin with [llength $names] hold buffers removed, from scripts/hold_stage_read.tcl: $database, corners loaded: $corners"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {[dict exists $counts $clock]} {
        puts $out [format "%-6s %6d %9.4f" $clock [dict get $counts $clock] [dict get $worst $clock]]
    } else {
        puts $out [format "%-6s %6d %9s" $clock 0 -]
    }
}
close $out
puts "hold stage read: [llength $names] hold buffers removed, [llength $path_ends] endpoints under $hold_margin ns at ff"
