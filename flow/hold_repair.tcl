# ==========================================================================
# hold_repair.tcl : hold repair with the fast corner alone
# ==========================================================================

# Started by repair_hold_at_ff (hold_procs.tcl) from the root with
# HOLD_DATABASE=FILE HOLD_OUT=PREFIX HOLD_OPTIONS=DICT BUILD=DIR THREADS=N,
# and ECO_LIMITS=reliability for the ECO revision's limits. The options are
# mode (func or shift), parasitics (placement, global_routing with routes,
# the segments file, or extracted with spef, the ff SPEF file), margin and
# free_scan, and for the ECO's delay cells delay_cell, setup_room, rounds
# and room_file. Writes PREFIX.txt (figures), PREFIX_edits.txt (changes)
# and PREFIX.rpt.

source flow/load.tcl
source flow/route_procs.tcl
source flow/hold_procs.tcl

foreach name {HOLD_DATABASE HOLD_OUT HOLD_OPTIONS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "hold session: $name is not set"
    }
}
set database $::env(HOLD_DATABASE)
set out      $::env(HOLD_OUT)
set options  $::env(HOLD_OPTIONS)
foreach key {mode parasitics margin free_scan} {
    if {![dict exists $options $key]} {
        fail "hold session: no $key in the options '$options'"
    }
}
set margin [dict get $options margin]
if {![file exists $database]} {
    fail "hold session: no $database"
}

# ==========================================================================
# Views, wires and constraints
# ==========================================================================

# The wires go in before the SDC, so that the port budgets take their
# reference registers from these clock arrivals, as the sign-off command's
# sessions do. The layer resistance and capacitance that the estimates use
# come with the platform.
read_corner_views ff
read_db $database
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $platform/setRC.tcl
switch -- [dict get $options parasitics] {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        grt::read_segments [dict get $options routes]
        estimate_parasitics -global_routing
    }
    extracted {
        estimate_parasitics -placement
        lassign [read_spef_unchanged ff [dict get $options spef] ${out}_ff.spef] kept dropped
        puts "extracted wires: $kept nets read, $dropped changed nets estimated"
    }
    default {
        fail "hold session: parasitics '[dict get $options parasitics]' unknown"
    }
}

if {[info exists ::env(ECO_LIMITS)] && $::env(ECO_LIMITS) eq "reliability"} {
    set ::HOLD_UNCERTAINTY 0.06
    set ::MAX_TRANSITION   1.0
}
set ::clock_tree_built 1
read_constraints constraints/teds_demod_[dict get $options mode].sdc
set_propagated_clock [all_clocks]

if {[dict get $options free_scan]} {
    unset_case_analysis [get_ports {test_mode scan_en}]
}

# ==========================================================================
# Reading
# ==========================================================================

# Worst and total hold slack, the endpoints under zero, and those under the
# margin by capture clock with the worst slack of each
proc hold_reading {margin} {
    set clocks [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property [get_property $path_end endpoint_clock] full_name]
        set slack [get_property $path_end slack]
        if {[dict exists $clocks $clock]} {
            lassign [dict get $clocks $clock] count worst
            dict set clocks $clock [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set clocks $clock [list 1 $slack]
        }
    }
    return [dict create wns [sta::worst_slack -min] tns [sta::total_negative_slack -min] \
        endpoints [sta::endpoint_violation_count min] clocks $clocks]
}

set cells [cell_record $block]
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [$net getName] 1
}
set connections [connection_record $block]
set buffers_before [hold_buffer_count $block]
set before [hold_reading $margin]

report_clock_latency > $out.rpt

# ==========================================================================
# Repair
# ==========================================================================

repair_timing -hold -hold_margin $margin

# The ECO's delay cells go on the endpoints that repair_timing left, one a
# round. Setup at ss is not timed in this session, so the stage gives each
# endpoint's setup slack at ss from before the repair, and the n-th cell
# on an endpoint needs n times the setup room there. The stage judges setup
# at ss again after this session. Each cell is placed at its endpoint's
# pin, since insert_buffer without a location crashes in the legalizer of
# a session that has not placed any cell.
set delay_cells 0
if {[dict exists $options delay_cell]} {
    set room [dict get $options setup_room]
    set setup_slack [dict create]
    set in [open [dict get $options room_file]]
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line]} continue
        if {[llength $line] != 2} {
            fail "[dict get $options room_file]: unparsed line: $line"
        }
        dict set setup_slack {*}$line
    }
    close $in
    set added [dict create]
    for {set round 1} {$round <= [dict get $options rounds]} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint]
            set name [get_full_name $pin]
            if {[string first / $name] < 0} continue
            set slack [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : Inf}]
            set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
            if {$slack < ($count + 1) * $room} continue
            lappend pins $pin
            dict incr added $name
        }
        if {![llength $pins]} break
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
            insert_buffer -buffer_cell [dict get $options delay_cell] -load_pins $pin \
                -location [list [microns $x] [microns $y]] -buffer_name hold -net_name hold_net
        }
        incr delay_cells [llength $pins]
        puts "hold round $round: [llength $pins] delay cells"
    }
}

# ==========================================================================
# Figures and changes
# ==========================================================================

set after [hold_reading $margin]
write_hold_edits $block $cells $nets $connections ${out}_edits.txt

set report [open $out.rpt a]
puts $report "\nHold at ff alone, [dict get $options mode] mode, margin $margin ns"
puts $report [format "%-28s %10s %10s" "" before after]
foreach {label key style} {"hold WNS (ns)" wns %10.3f "hold TNS (ns)" tns %10.3f "endpoints under zero" endpoints %10d} {
    puts $report [format "%-28s $style $style" $label [dict get $before $key] [dict get $after $key]]
}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set counts {}
    foreach reading [list $before $after] {
        set clocks [dict get $reading clocks]
        lappend counts [expr {[dict exists $clocks $clock] ? [lindex [dict get $clocks $clock] 0] : 0}]
    }
    puts $report [format "%-28s %10d %10d" "under the margin, $clock" {*}$counts]
}
puts $report [format "%-28s %10d %10d" "hold buffers" $buffers_before [hold_buffer_count $block]]
close $report
report_checks -path_delay min -group_path_count 5 -format end >> $out.rpt

set figures [open $out.txt w]
puts $figures [dict create \
    hold_before [dict get $before wns] hold_tns_before [dict get $before tns] \
    endpoints_before [dict get $before endpoints] clocks_before [dict get $before clocks] \
    hold_after [dict get $after wns] hold_tns_after [dict get $after tns] \
    endpoints_after [dict get $after endpoints] clocks_after [dict get $after clocks] \
    buffers_before $buffers_before buffers_after [hold_buffer_count $block] \
    delay_cells $delay_cells cells [llength [$block getInsts]]]
close $figures
puts [format "hold session: hold WNS at ff %.3f ns before, %.3f ns after, %d hold buffers added" \
    [dict get $before wns] [dict get $after wns] [expr {[hold_buffer_count $block] - $buffers_before}]]
