# ==========================================================================
# eco.tcl : hold and transition ECO on the routed base, repair stage
# ==========================================================================

# Writes NAME_repaired.odb (the base with the repairs, the touched nets'
# wires removed), the touched nets' guides and the figures before repair,
# NAME being ECO_NAME (eco_load.tcl). eco_route.tcl routes the touched
# nets on it. The same stage is the base revision's closing ECO, run with
# the base's limits (ECO_LIMITS base).

source flow/eco_load.tcl
source flow/hold_procs.tcl
source flow/clock_level.tcl

set base_database [expr {[info exists ::env(BASE_DATABASE)] ? $::env(BASE_DATABASE) : "$build/final.odb"}]
set eco_build     [expr {[info exists ::env(BUILD_ECO)] ? $::env(BUILD_ECO) : "build/eco"}]
file mkdir $eco_build/reports

# ==========================================================================
# Base
# ==========================================================================

if {![file exists $base_database]} {
    fail "no base database $base_database"
}
# Repair works on the base's extracted parasitics. This session loads ss
# alone, and hold is repaired at ff alone in a session of its own
# (hold_procs.tcl), since with both corners loaded the generated AXI clock
# takes the slow corner's source latency at ff too.
set block [load_eco_database $base_database ss]
set spef [file rootname $base_database]
foreach corner [dict keys $extraction_rules] {
    if {![file exists ${spef}_$corner.spef]} {
        fail "no parasitics ${spef}_$corner.spef beside the base database"
    }
}
read_spef -corner ss ${spef}_ss.spef

set base_cells [cell_record $block]

# The ECO revision bounds the moves of the base's cells against the base
# revision's database over both rounds, ECO_ORIGIN_DATABASE. The second
# round's own base is the first round's result. The base's closing ECO
# runs without a bound.
set move_bound {}
set origin_cells {}
if {$eco_limits eq "reliability"} {
    foreach name {ECO_ORIGIN_DATABASE ECO_MOVE_SITES ECO_MOVE_ROWS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    set move_bound [list $::env(ECO_MOVE_SITES) $::env(ECO_MOVE_ROWS)]
    set origin_database $::env(ECO_ORIGIN_DATABASE)
    if {[file normalize $origin_database] eq [file normalize $base_database]} {
        set origin_cells $base_cells
    } else {
        if {![file exists $origin_database]} {
            fail "no origin database $origin_database"
        }
        set origin_db [odb::dbDatabase_create]
        odb::read_db $origin_db $origin_database
        if {[$origin_db getChip] eq "NULL"} {
            fail "$origin_database holds no block"
        }
        set origin_cells [cell_record [[$origin_db getChip] getBlock]]
        odb::dbDatabase_destroy $origin_db
    }
    puts "move bound: [lindex $move_bound 0] sites, [lindex $move_bound 1] rows from $origin_database"
}

# The base's timing, each mode and corner in a session of its own
set before [read_timing $base_database [file rootname $base_database] $eco_build/reports/${eco_name}_base_timing]

# ==========================================================================
# Clock tree
# ==========================================================================

# Nets and cells from the clock port to the register and SRAM clock pins,
# through the clock gates
set clock_nets {}
set clock_cells {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} continue
        dict set clock_cells [$inst getName] $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "clock tree: [dict size $clock_nets] nets, [dict size $clock_cells] cells"

# ==========================================================================
# Clock levelling
# ==========================================================================

# The tree was levelled on global route estimates. Requirement 7 allows
# 0.6 ns of skew at ss. The levelling aims 50 ps inside it, and keeps each
# swapped tap 70 ps inside the present spread, because the swapped cells
# are legalized and their nets routed again after it.
# The ECO revision's netlist is frozen (requirement 9), so its rounds only
# swap delay cells; the base's closing ECO may also add them.
set clock_skew_target 0.55
set clock_level_guard 0.07
set clock_may_add [expr {$eco_limits ne "reliability"}]
lassign [level_taps_on_wires [clock_taps $block] $clock_skew_target $clock_level_guard $clock_may_add] \
    clock_swapped clock_added
puts "delay cells on the extracted wires: $clock_swapped swapped, $clock_added added"

# ==========================================================================
# Room for new cells
# ==========================================================================

# remove_fillers takes the fill cells only, so the decaps placed with them
# in the finish stage are removed here. Both are placed again after routing.
remove_fillers
set decaps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
        lappend decaps $inst
    }
}
foreach inst $decaps {
    odb::dbInst_destroy $inst
}
puts "fill and [llength $decaps] decaps removed"

# Nets that the repair changes are estimated from their placement until the
# ECO is extracted: every net is estimated and the base's SPEF then replaces
# the estimate on each net it holds. Without an estimate a changed net is
# timed on pin loads alone (EST-0027). The estimate follows the removal of
# the fill, since the estimator stops on cells removed after it (EST-0104).
estimate_parasitics -placement
read_spef -corner ss ${spef}_ss.spef

# ==========================================================================
# Transition
# ==========================================================================

# repair_design finds violations on the base's extracted wires but places
# its buffers and sizes on its own placement estimate of each net, which
# reads lower. A small margin therefore leaves pins over the transition cap,
# and SRAM data-out pins over their capacitance, on the base's own wires.
# The margin is 20% on transition and on capacitance, or ECO_REPAIR_MARGIN.
# The ECO revision's second round repairs on the first round's extracted
# wires at 5% (eco.mk).
set eco_slew_margin 3
set eco_repair_margin [expr {[info exists ::env(ECO_REPAIR_MARGIN)] ? $::env(ECO_REPAIR_MARGIN) : 20}]
puts "repair margin: $eco_repair_margin%"
set slew_limit [expr {$::MAX_TRANSITION * (1.0 - $eco_slew_margin / 100.0)}]

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Next larger cell of the same family, or empty at the largest.
proc larger_cell {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
        return ""
    }
    set best ""
    set best_drive Inf
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {![regexp {_([0-9]+)$} $name -> size] || [get_property $cell dont_use]} continue
        if {$size > $drive && $size < $best_drive} {
            set best $name
            set best_drive $size
        }
    }
    return $best
}

# Clock drivers only
set clock_resized 0
for {set round 0} {$round < 4} {incr round} {
    set resized 0
    dict for {name net} $clock_nets {
        if {[net_slew $net] <= $slew_limit} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set larger [larger_cell [[$driver getMaster] getName]]
            if {$larger ne ""} {
                replace_cell [$driver getName] $larger
                incr resized
            }
        }
    }
    incr clock_resized $resized
    if {!$resized} break
}
puts "clock drivers resized for slew: $clock_resized"
dict for {name net} $clock_nets {
    set slew [net_slew $net]
    if {$slew > $::MAX_TRANSITION} {
        puts [format "MISS $::eco_name: clock net %s keeps %.3f ns of slew at its largest driver" $name $slew]
    }
}

# The clock nets are closed to repair, but not the clock cells, since a
# clock gate's enable is a data pin that repair may buffer. The test
# controls are freed, as in the base flow, so that the shift-mode nets
# behind them are repaired too.
dict for {name net} $clock_nets {
    $net setDoNotTouch 1
}
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $eco_repair_margin -cap_margin $eco_repair_margin

# ==========================================================================
# SRAM outputs
# ==========================================================================

# An SRAM output drives at most 27.56 fF (max_capacitance in the macro's
# Liberty). repair_design can leave such a net over the limit where its
# buffer stands far from the pin and the detailed route detours round the
# wires of the pins beside it.
# Each output whose net reads over 80% of the limit on the extracted wires
# at ss gets a buffer at the pin, which takes every load of the net; the
# legalization below puts it on the nearest free site, so that the pin's
# own wire is a few microns long.
# The row site nearest to a point (in database units), in microns. A point
# beside a row's end, as on an SRAM's pin edge, takes the row's last sites.
proc nearest_row_site {block x y} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set best {}
    set best_distance Inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        if {[$box xMax] - [$box xMin] < 10 * $site} continue
        set column [expr {min(max($x, [$box xMin]), [$box xMax] - 10 * $site)}]
        set distance [expr {abs($column - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set snapped [expr {[$box xMin] + ($column - [$box xMin]) / $site * $site}]
            set best [list [expr {double($snapped) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
    }
    if {![llength $best]} {
        fail "no row beside the point ($x, $y)"
    }
    return $best
}

# Inserts a buffer of the cell at the nearest row site to an output pin,
# taking the given loads of its net; the buffer and its net are named
# NAME and NAME_net. Returns the site in microns.
proc buffer_at_pin {pin loads cell name} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        fail "output [get_full_name $pin] not found in the database"
    }
    set box [$iterm getBBox]
    set site [nearest_row_site [ord::get_db_block] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $cell -load_pins $loads -location $site -buffer_name $name -net_name ${name}_net
    return $site
}

set sram_cap_limit  0.02756e-12
set sram_cap_share  0.8
set sram_out_cell   sky130_fd_sc_hd__buf_4
set sram_out_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$sram_master" *] -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set cap [$net capacitance [sta::find_scene ss] max]
    if {$cap <= $sram_cap_share * $sram_cap_limit} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {![llength $loads]} continue
    lassign [buffer_at_pin $pin $loads $sram_out_cell sram_out] x y
    puts [format "SRAM output %s: %.1f fF, buffer at the pin (%.1f, %.1f)" [get_full_name $pin] \
        [expr {$cap * 1e15}] $x $y]
    incr sram_out_buffers
}
puts "SRAM outputs buffered at the pin: $sram_out_buffers"

# ==========================================================================
# Setup
# ==========================================================================

# The ECO keeps setup at or above zero at ss. A base that misses it is
# repaired here in func, before hold, 0.1 ns past zero on the base's wires.
# Setup repair keeps every buffer, since the frozen netlist allows no cell
# to be removed.
set eco_setup_margin 0.1
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $repair_passes -skip_buffer_removal
unset_case_analysis [get_ports {test_mode scan_en}]

# ==========================================================================
# Hold
# ==========================================================================

# Hold is repaired at ff alone, on the base's ff extraction of the nets
# that kept their pins and an estimate of the others. This session times
# ss in the same way before and after it, so that the two setup readings
# differ only by the hold session's changes. The clock nets stay closed to
# repair through the database.
#
# repair_timing can leave a few endpoints failing. Each of those with
# setup room at ss for one more delay cell gets it, named as the repair
# names its buffers, so that the hold-buffer check counts it. The room is
# read here before the hold session, for every endpoint with less setup
# slack at ss than the rounds can take.
set eco_hold_margin 0.01
set hold_cell       sky130_fd_sc_hd__dlygate4sd3_1
set hold_setup_room 1.5
set hold_rounds     3
estimate_parasitics -placement
read_spef_unchanged ss ${spef}_ss.spef $eco_build/reports/${eco_name}_kept_ss.spef
set room_file $eco_build/reports/${eco_name}_setup_room.txt
set out [open $room_file w]
puts $out "# Setup slack at ss of the endpoints under [expr {$hold_rounds * $hold_setup_room}] ns, from flow/eco.tcl"
foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$hold_rounds * $hold_setup_room}] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
close $out
set_case_analysis 0 [get_ports {test_mode scan_en}]
set setup [dict create setup_before [setup_reading] setup_changed -]

write_db $eco_build/${eco_name}_before_hold.odb
set hold [repair_hold_at_ff $eco_build/${eco_name}_before_hold.odb $eco_build/reports/${eco_name}_hold \
    [dict create mode func parasitics extracted spef ${spef}_ff.spef margin $eco_hold_margin free_scan 1 \
        delay_cell $hold_cell setup_room $hold_setup_room rounds $hold_rounds room_file $room_file]]
estimate_parasitics -placement
read_spef_unchanged ss ${spef}_ss.spef $eco_build/reports/${eco_name}_kept_ss.spef

dict set setup setup_after_hold [setup_reading]
if {[setup_worse [dict get $setup setup_before] [dict get $setup setup_after_hold]]} {
    set cells [cell_record $block]
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes $repair_passes -skip_buffer_removal
    dict set setup setup_changed [cells_changed $block $cells]
}
dict set setup setup_after [setup_reading]

set lines [hold_repair_lines [keep_hold_figures $eco_name $hold $setup]]
puts $lines

dict for {name net} $clock_nets {
    $net setDoNotTouch 0
}

# ==========================================================================
# Legalization
# ==========================================================================

set legalization [list [legalize_changed $block $base_cells $move_bound $origin_cells]]

# ==========================================================================
# Transition after legalization
# ==========================================================================

# The bound reverts resizes that found no room, and repair_design leaves
# long nets over the cap on the routed wire where its own estimate passes:
# a new buffer at the largest size, or one added at a driver's pin, still
# drives the whole net. Each net still over the target here is mended with
# new cells alone, since those are placed freely:
#   a new driver that has a larger cell takes the largest
#   a driver that is not a strong buffer, with its loads within
#   slew_root_span, gets a root buffer at its pin
#   otherwise the loads are split into groups of at most slew_group_loads
#   within slew_group_span, each with a buffer at its middle, behind a root
#   buffer where the driver is not a strong buffer
# Every cell here counts against the ECO's 2% of touched instances, so the
# targets lie nearer the cap than the repair margin: 10% on extracted
# wires (5% in the second round), and 15% on nets that the ECO changed,
# which are timed on their placement estimate.
# The ECO revision only; the base's closing ECO ends at legalization.
set slew_split_cell   sky130_fd_sc_hd__buf_8
set slew_root_cell    sky130_fd_sc_hd__buf_16
set slew_group_loads  16
set slew_group_span   200.0
set slew_root_span    400.0
set slew_passes       3
set slew_extracted_limit [expr {$::MAX_TRANSITION * (1.0 - min(10.0, $eco_repair_margin) / 100.0)}]
set slew_estimate_limit  [expr {$::MAX_TRANSITION * 0.85}]

# Loads {pin x y} split in two along the longer side of their box until
# each group is small enough
proc load_groups {loads span most} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || ([llength $loads] <= $most && ($width + $height) / double($dbu) <= $span)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $span $most] \
                   [load_groups [lrange $sorted $half end] $span $most]]
}

proc pin_centre {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slew_resized 0
set slew_buffers 0
set slew_nets    0
for {set pass 1} {$eco_limits eq "reliability" && $pass <= $slew_passes} {incr pass} {
    estimate_parasitics -placement
    read_spef_unchanged ss ${spef}_ss.spef $eco_build/reports/${eco_name}_kept_ss.spef
    unset_case_analysis [get_ports {test_mode scan_en}]

    # A pin's slew property is read as last timed and is stale after an
    # edit, so the whole design is timed before the pins are read.
    sta::worst_slack -max

    # Nets of added, resized or moved cells
    set changed_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set changed_nets [[$iterm getNet] getName] 1
            }
        }
    }

    set over {}
    foreach pin [get_pins -hierarchical * -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        set net_name [[sta::sta_to_db_net $net] getName]
        if {[dict exists $clock_nets $net_name]} continue
        set limit [expr {[dict exists $changed_nets $net_name] ? $slew_estimate_limit : $slew_extracted_limit}]
        set slew 0.0
        foreach net_pin [get_pins -of_objects $net] {
            set slew [expr {max($slew, [get_property $net_pin slew_max])}]
        }
        if {$slew > $limit} {
            lappend over [list $pin $net $slew]
        }
    }
    puts "transition pass $pass: [llength $over] nets over the target"
    if {![llength $over]} break

    set record [cell_record $block]
    foreach entry $over {
        lassign $entry pin net slew
        set driver [[sta::sta_to_db_pin $pin] getInst]
        set driver_name [$driver getName]
        set master [[$driver getMaster] getName]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {![llength $loads]} continue
        incr slew_nets

        # New drivers are free to grow
        set largest $master
        while {[set larger [larger_cell $largest]] ne ""} {
            set largest $larger
        }
        if {![dict exists $origin_cells $driver_name] && $largest ne $master && $master ne $sram_master} {
            replace_cell [get_cells -of_objects $pin] $largest
            incr slew_resized
            puts [format "transition: %s %.3f ns, new driver %s resized to %s" [get_full_name $net] $slew \
                $driver_name $largest]
            continue
        }

        set located [lmap load $loads {list $load {*}[pin_centre $load]}]
        set strong [regexp {__(buf|clkbuf)_(8|12|16)$} $master]
        if {!$strong && [llength [load_groups $located $slew_root_span [llength $located]]] == 1} {
            set cell [expr {[llength $loads] > 8 ? $slew_root_cell : $slew_split_cell}]
            buffer_at_pin $pin $loads $cell slew_root
            incr slew_buffers
            puts [format "transition: %s %.3f ns, driver %s (%s), %d loads, root buffer %s" [get_full_name $net] \
                $slew $driver_name $master [llength $loads] $cell]
            continue
        }
        set groups [load_groups $located $slew_group_span $slew_group_loads]
        if {[llength $groups] == 1 && $strong && [llength $located] > 1} {
            set groups [load_groups $located $slew_group_span [expr {([llength $located] + 1) / 2}]]
        }
        if {!$strong} {
            set cell [expr {[llength $groups] > 1 ? $slew_root_cell : $slew_split_cell}]
            buffer_at_pin $pin $loads $cell slew_root
            incr slew_buffers
        }
        if {[llength $groups] > 1 || $strong} {
            foreach group $groups {
                set xs [lmap load $group {lindex $load 1}]
                set ys [lmap load $group {lindex $load 2}]
                set site [nearest_row_site $block [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
                insert_buffer -buffer_cell $slew_split_cell -load_pins [lmap load $group {lindex $load 0}] \
                    -location $site -buffer_name slew_split -net_name slew_split_net
                incr slew_buffers
            }
        }
        puts [format "transition: %s %.3f ns, driver %s (%s), %d loads in %d groups%s" [get_full_name $net] \
            $slew $driver_name $master [llength $loads] [llength $groups] [expr {$strong ? "" : ", root buffer"}]]
    }

    # Only the cells of this pass move: every other cell is locked, so no
    # base cell is resized or moved here.
    lappend legalization [legalize_changed $block $record $move_bound $origin_cells]
}
if {$eco_limits eq "reliability"} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    lappend legalization [format "transition after legalization: %d nets, %d new drivers resized, %d buffers\
        added, setup WNS %.3f ns TNS %.3f ns at ss" $slew_nets $slew_resized $slew_buffers {*}[setup_reading]]
    puts [lindex $legalization end]
}

set out [open $eco_build/reports/${eco_name}_repair.rpt w]
puts $out $lines
puts $out [join $legalization "\n"]
puts $out [exec cat $eco_build/reports/${eco_name}_hold.rpt]
close $out

# ==========================================================================
# Guides of the touched nets
# ==========================================================================

# The global router counts every detailed-routed wire present when it
# starts as used room. On a routed database that leaves the touched nets
# no room near their pins, and their guides detour by millimetres.
#
# The repaired database is therefore written with every untouched wire,
# and the guides of the touched nets come from a global route of every net
# on a copy in memory with no wire left. eco_route.tcl puts them on the
# touched nets of the written database. The route takes the base stage's
# ten congestion iterations.
# The database is renamed to NAME_repaired.odb once the guides are written.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
lassign [clear_touched_wires $block $base_cells] touched_cells touched_nets
puts "touched: $touched_cells cells, $touched_nets nets to route again"
write_db $eco_build/${eco_name}_repaired_partial.odb
set out [open $eco_build/${eco_name}_before.txt w]
puts $out "# Figures of the base before the ECO, and the cells and nets it touched, from flow/eco.tcl"
puts $out [list before $before]
puts $out [list touched $touched_cells $touched_nets]
close $out

foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $eco_build/reports/congestion_${eco_name}.rpt

set out [open $eco_build/${eco_name}_guides.txt w]
puts $out "# Guides of the nets touched by the ECO, from flow/eco.tcl: net layer via_layer x1 y1 x2 y2 congested"
set guides 0
dict for {name net} $touched {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        puts $out [list $name [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        incr guides
    }
}
close $out
puts "guides of [dict size $touched] touched nets written: $guides"
file rename -force $eco_build/${eco_name}_repaired_partial.odb $eco_build/${eco_name}_repaired.odb
