# ==========================================================================
# route_repair.tcl : setup, hold and antenna repair on the routed database
# ==========================================================================

source flow/load.tcl
source flow/route_procs.tcl
source flow/hold_procs.tcl
load_corner_stage 5_2_detail_route ss

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports

# ==========================================================================
# Extracted timing
# ==========================================================================

# Repair works on the extracted wires. Nets that it changes are estimated
# from their placement until the finish stage extracts them again (below,
# after the clock gate copies are split). The session loads ss alone, and
# hold is repaired at ff alone in a session of its own (hold_procs.tcl),
# since with both corners loaded the generated AXI clock takes the slow
# corner's source latency at ff too. Both corners are extracted here.
read_extracted $build/reports/route_repair_before

set cells_before [cell_record $block]

proc figures {} {
    return [list [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set before [figures]

# ==========================================================================
# Repair
# ==========================================================================

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ==========================================================================
# Clock gate copies
# ==========================================================================

# A copy of the pipeline clock gate drives its few registers without a
# leaf buffer, so routed wires longer than their placement can take its
# clock-pin slew over the 0.150 ns limit at tt. A copy whose pins see more
# than 0.24 ns at ss (about 0.150 ns at tt) is split in two by location.
# The split comes after the incremental route starts, which otherwise
# leaves the new nets without guides and open.
set gate_slew_limit 0.24
set split_gates {}
sta::worst_slack -max
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} continue
    if {[$block findInst [$inst getName]_drive] ne "NULL"} continue
    set output [[$inst findITerm GCLK] getNet]
    set loads {}
    set worst 0.0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
        set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
    if {$worst <= $gate_slew_limit || [llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set name [$inst getName]_split
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    set master [$inst getMaster]
    $copy setLocation [expr {$sum_x / [llength $moved] - [$master getWidth] / 2}] \
        [expr {$sum_y / [llength $moved] - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend split_gates [format "%s %.3f ns, %d of %d registers moved" [$inst getName] $worst [llength $moved] [llength $loads]]
}
puts "clock gate copies split: [llength $split_gates]"
foreach line $split_gates {
    puts "  $line"
}

# Every net is estimated from its placement and the SPEF then replaces the
# estimate on each net whose pins it holds, which leaves the split nets
# estimated. Without an estimate the resizer times a net that it changes on
# pin loads alone (EST-0027), which can leave its own wire buffers far over
# the slew limit after the route. The estimate follows the split, since the
# estimator stops on nets made in the database after it (EST-0104).
estimate_parasitics -placement
read_spef_unchanged ss $build/reports/route_repair_before_ss.spef $build/reports/route_repair_kept_ss.spef

unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The route below moves every net and can cost about 0.2 ns of setup.
# Setup repair therefore aims 0.2 ns past zero here.
set route_repair_setup_margin 0.2
repair_timing -setup -setup_margin $route_repair_setup_margin -max_passes $repair_passes

# ==========================================================================
# Hold
# ==========================================================================

# The hold session reads the ff extraction of the nets that kept their
# pins and estimates the others. This session times ss in the same way
# before and after it, so that the two setup readings differ only by the
# hold session's changes.
estimate_parasitics -placement
read_spef_unchanged ss $build/reports/route_repair_before_ss.spef $build/reports/route_repair_kept_ss.spef
set setup [dict create setup_before [setup_reading] setup_changed -]
write_db $build/5_3_route_repair_before_hold.odb
set hold [repair_hold_at_ff $build/5_3_route_repair_before_hold.odb $build/reports/route_repair_hold \
    [dict create mode func parasitics extracted spef $build/reports/route_repair_before_ff.spef \
        margin $hold_margin free_scan 1]]
estimate_parasitics -placement
read_spef_unchanged ss $build/reports/route_repair_before_ss.spef $build/reports/route_repair_kept_ss.spef

dict set setup setup_after_hold [setup_reading]
if {[setup_worse [dict get $setup setup_before] [dict get $setup setup_after_hold]]} {
    set cells [cell_record $block]
    repair_timing -setup -setup_margin $route_repair_setup_margin -max_passes $repair_passes
    dict set setup setup_changed [cells_changed $block $cells]
}
dict set setup setup_after [setup_reading]

# ==========================================================================
# Antennas
# ==========================================================================

# Diodes go in on the routed wires, every cell locked, with a margin of
# 10% for the new route below.
set repair_antenna_margin 10
set antenna_before [check_antennas -report_file $build/reports/antenna_route_repair_before.rpt]
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $diode_cell]]
set locked [lock_cells [$block getInsts]]
repair_antennas $diode_cell -iterations 1 -ratio_margin $repair_antenna_margin -allow_congestion
unlock_cells $locked
set diodes_added [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $diode_cell]] - $diodes_before}]

legalize_changed $block $cells_before

# ==========================================================================
# Routing
# ==========================================================================

# Every signal net is routed again from its guides. On a loaded database a
# route of the touched nets alone stalls at a few hundred violations
# against wires it cannot move, while the route from the guides ends clean
# as the first route does.
lassign [clear_touched_wires $block $cells_before] touched_cells touched_nets
puts "route repair: $touched_cells cells added, resized or moved, $touched_nets nets touched"
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $build/reports/congestion_route_repair.rpt

set route_options [list -via_in_pin_top_layer [lindex $signal_layers end] \
    -output_drc $build/reports/route_repair_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
set markers [route_and_count $route_options]
set antenna_rerouted [check_antennas -report_file $build/reports/antenna_route_repair_rerouted.rpt]

# The diodes above were placed for the wires before the new route, which
# leaves many nets over the antenna rule. Up to two rounds of diodes follow
# on the new wires, with no margin, each with a route that keeps every
# other wire and guide. The database before them is kept beside the stage.
write_db $build/5_3_route_repair_rerouted.odb
set antenna_rounds_routed 2
lassign [repair_routed_antennas $block $antenna_rounds_routed $antenna_margin_route $route_options \
    $build/reports/antenna_route_repair.rpt $markers] - antenna_nets diodes_routed markers

# ==========================================================================
# Report
# ==========================================================================

# Timing after the route is the finish stage's, on its extraction.
set out [open $build/reports/route_repair.rpt w]
puts $out [format "%-22s %10s" "" before]
foreach label {"setup WNS ss ns" "setup TNS ss ns" "slew pins" "capacitance pins"} first $before {
    set style [expr {[string match "* ns" $label] ? "%10.3f" : "%10d"}]
    puts $out [format "%-22s $style" $label $first]
}
puts $out "gate copies split [llength $split_gates]"
puts $out "cells touched     $touched_cells"
puts $out "DRC markers       $markers"
puts $out "antenna nets      $antenna_before before repair, $antenna_rerouted after the route, $antenna_nets after the routed rounds"
puts $out "diodes added      $diodes_added before the route, $diodes_routed on the new wires"
puts $out [hold_repair_lines [keep_hold_figures 5_3_route_repair $hold $setup]]
puts $out [exec cat $build/reports/route_repair_hold.rpt]
close $out
puts [exec cat $build/reports/route_repair.rpt]

save_stage 5_3_route_repair
