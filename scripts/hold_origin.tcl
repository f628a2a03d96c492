# ==========================================================================
# hold_origin.tcl : worst hold path through each hold buffer
# ==========================================================================

# Run from the root: DATABASE=FILE SPEF_PREFIX=PATH (PATH_ss.spef,
# PATH_ff.spef) MODE=func|shift CORNERS="ss", "ff" or "ss ff" CORNER=ss|ff
# (the corner timed) OUT=FILE BUILD=DIR THREADS=N, and
# ECO_LIMITS=reliability for the ECO revision's limits. Writes one row a
# hold buffer to OUT.

source flow/load.tcl

foreach name {DATABASE SPEF_PREFIX MODE CORNERS CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "hold origin: $name is not set"
    }
}
set database $::env(DATABASE)
set mode     $::env(MODE)
set corners  $::env(CORNERS)
set corner   $::env(CORNER)
set sdc      constraints/teds_demod_$mode.sdc
if {$corners ni {ss ff {ss ff}}} {
    fail "hold origin: CORNERS is '$corners', not 'ss', 'ff' or 'ss ff'"
}
if {$corner ni $corners} {
    fail "hold origin: CORNER $corner is not loaded"
}
foreach file [list $database $sdc] {
    if {![file exists $file]} {
        fail "hold origin: no $file"
    }
}

# ==========================================================================
# Views, wires and constraints
# ==========================================================================

if {[llength $corners] == 1} {
    read_corner_views $corners
} else {
    read_views
}
read_db $database
foreach loaded $corners {
    set spef $::env(SPEF_PREFIX)_$loaded.spef
    if {![file exists $spef]} {
        fail "hold origin: no $spef"
    }
    read_spef -corner $loaded $spef
}
if {[info exists ::env(ECO_LIMITS)] && $::env(ECO_LIMITS) eq "reliability"} {
    set ::HOLD_UNCERTAINTY 0.06
    set ::MAX_TRANSITION   1.0
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# ==========================================================================
# Paths
# ==========================================================================

# The chain delay runs from the pin that drives the first hold buffer on a
# path to the output of the last one. Slack less that delay is what the path
# would keep without its hold buffers, wires left as they are. The margin is
# the least of that over the worst paths through the buffer, up to ten for
# each capture clock. The slack and clocks are those of the worst path.
set path_count 10
set hold_insts [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $hold_insts]} {
    fail "hold origin: no hold buffer in $database"
}

proc chain_delay {path_end} {
    set pins {}
    set arrivals {}
    foreach point [get_property $path_end points] {
        lappend pins [get_full_name [get_property $point pin]]
        lappend arrivals [get_property $point arrival]
    }
    set chain 0.0
    for {set index 2} {$index < [llength $pins]} {incr index} {
        if {[regexp {^hold[0-9]+/X$} [lindex $pins $index]]} {
            set chain [expr {$chain + [lindex $arrivals $index] - [lindex $arrivals $index-2]}]
        }
    }
    return $chain
}

set out [open $::env(OUT) w]
puts $out "# Worst hold paths at $corner through each hold buffer, from scripts/hold_origin.tcl: $database, $mode, corners loaded: $corners, up to $path_count paths a buffer"
puts $out [format "%-10s %-30s %-6s %-6s %9s %9s %9s  %s" \
    buffer master launch capture slack chain margin endpoint]
set untimed 0
foreach name $hold_insts {
    set output [get_pins $name/X]
    set master [get_property [get_cells $name] ref_name]
    set path_ends [find_timing_paths -through $output -path_delay min -corner $corner \
        -group_path_count $path_count -endpoint_path_count $path_count]
    if {![llength $path_ends]} {
        puts $out [format "%-10s %-30s %-6s %-6s %9s %9s %9s  %s" $name $master - - - - - untimed]
        incr untimed
        continue
    }
    set path_end [lindex $path_ends 0]
    set slack    [get_property $path_end slack]
    set launch   [get_property [get_property $path_end startpoint_clock] full_name]
    set capture  [get_property [get_property $path_end endpoint_clock] full_name]
    set endpoint [get_full_name [get_property $path_end endpoint]]

    set margin ""
    foreach path_end $path_ends {
        set chain_here  [chain_delay $path_end]
        set margin_here [expr {[get_property $path_end slack] - $chain_here}]
        if {$margin eq "" || $margin_here < $margin} {
            set margin $margin_here
            set chain  $chain_here
        }
    }
    puts $out [format "%-10s %-30s %-6s %-6s %9.4f %9.4f %9.4f  %s" $name $master $launch $capture \
        $slack $chain $margin $endpoint]
}
close $out

# ==========================================================================
# Clock pairs
# ==========================================================================

set pairs [file rootname $::env(OUT)].pairs
set out [open $pairs w]
puts $out "# Worst hold slack at $corner by launch and capture clock, from scripts/hold_origin.tcl: $database, $mode, corners loaded: $corners"
foreach launch [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach capture [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay min -corner $corner -group_path_count 1]
        if {![llength $path_ends]} {
            puts $out [format "%-6s %-6s %9s  %s" $launch $capture - "no path"]
            continue
        }
        set path_end [lindex $path_ends 0]
        puts $out [format "%-6s %-6s %9.4f  %s" $launch $capture [get_property $path_end slack] \
            [get_full_name [get_property $path_end endpoint]]]
    }
}
close $out
puts "hold origin: [llength $hold_insts] hold buffers, $untimed on no timed path, written to $::env(OUT)"
