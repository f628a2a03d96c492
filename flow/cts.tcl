# ==========================================================================
# cts.tcl : clock trunk, tap trees and post-tree repair
# ==========================================================================

source flow/load.tcl
source flow/clock_level.tcl
source flow/route_procs.tcl
source flow/hold_procs.tcl
load_corner_stage 3_3_place_detail ss

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east  [microns [$core xMax]]
set core_north [microns [$core yMax]]

# ==========================================================================
# Band
# ==========================================================================

# Macros on the south and north core edges bound the band, and the macros
# inside it leave horizontal channels free of met3 blockage.
set edge_tolerance 1.0
set band_south $core_south
set band_north $core_north
set inner_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set south [microns [$box yMin]]
    set north [microns [$box yMax]]
    if {$south - $core_south < $edge_tolerance} {
        set band_south [expr {max($band_south, $north)}]
    } elseif {$core_north - $north < $edge_tolerance} {
        set band_north [expr {min($band_north, $south)}]
    } else {
        lappend inner_boxes [list [microns [$box xMin]] $south [microns [$box xMax]] $north]
    }
}
if {$band_north <= $band_south} {
    fail "no band between the macro rows ($band_south to $band_north um)"
}

set channels {}
set bottom $band_south
foreach box [lsort -real -index 1 $inner_boxes] {
    lassign $box - south - north
    if {$south > $bottom} {
        lappend channels [list $bottom $south]
    }
    set bottom [expr {max($bottom, $north)}]
}
if {$band_north > $bottom} {
    lappend channels [list $bottom $band_north]
}

# The east run takes the channel nearest the clock port, which keeps the
# north run short.
set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] port_x port_y
set port_x [microns $port_x]
set port_y [microns $port_y]
set trunk_y ""
foreach channel $channels {
    lassign $channel south north
    if {$north - $south < 4 * $row_height} continue
    set middle [expr {($south + $north) / 2}]
    if {$trunk_y eq "" || abs($middle - $port_y) < abs($trunk_y - $port_y)} {
        set trunk_y $middle
    }
}
if {$trunk_y eq ""} {
    fail "no band channel is wide enough for the trunk: $channels"
}
puts [format "band %.1f to %.1f um, channels %s, trunk at y %.1f um" $band_south $band_north $channels $trunk_y]

# ==========================================================================
# Trunk path
# ==========================================================================

# The north run starts at the port and must pass clear of every macro.
set entry_margin 8.0
set entry_x [expr {min(max($port_x, $core_west + $entry_margin), $core_east - $entry_margin)}]
set entry_y [expr {min(max($port_y, $core_south + $entry_margin), $core_north - $entry_margin)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $entry_x + $entry_margin && [microns [$box xMax]] > $entry_x - $entry_margin &&
        [microns [$box yMin]] < max($entry_y, $trunk_y) && [microns [$box yMax]] > min($entry_y, $trunk_y)} {
        fail "[$inst getName] blocks the north run of the clock trunk at x $entry_x um"
    }
}
set east_x [expr {$core_east - $entry_margin}]
set north_length [expr {abs($trunk_y - $entry_y)}]

# Point at a distance along the trunk, in microns.
proc trunk_point {distance} {
    global entry_x entry_y trunk_y north_length
    if {$distance <= $north_length} {
        set sign [expr {$trunk_y >= $entry_y ? 1 : -1}]
        return [list $entry_x [expr {$entry_y + $sign * $distance}]]
    }
    return [list [expr {$entry_x + $distance - $north_length}] $trunk_y]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    set x [expr {[dbu $x] - [$master getWidth] / 2}]
    set y [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# ==========================================================================
# Sinks
# ==========================================================================

# The SRAM clock pins are held apart until the leaves are built, and then
# join the nearest one.
set clock_root [$clock_port getNet]
set gates {}
set sram_pins {}
set register_pins {}
foreach iterm [$clock_root getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend sram_pins $iterm
    } elseif {[string match sky130_fd_sc_hd__sdlclkp* [$master getName]]} {
        lappend gates [$iterm getInst]
    } else {
        lappend register_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}

# Distance along the trunk of its point nearest to x y.
proc nearest_trunk_distance {x y} {
    global entry_x entry_y trunk_y north_length east_x
    set along_north [expr {min(abs($y - $entry_y), $north_length)}]
    lassign [trunk_point $along_north] north_x north_y
    set north_gap [expr {abs($x - $north_x) + abs($y - $north_y)}]
    set east_point [expr {min(max($x, $entry_x), $east_x)}]
    set east_gap [expr {abs($x - $east_point) + abs($y - $trunk_y)}]
    if {$north_gap < $east_gap} {
        return $along_north
    }
    return [expr {$north_length + $east_point - $entry_x}]
}

# Sinks are grouped by square regions of the core, one tap each.
proc group_by_region {iterms} {
    set groups {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        set column [expr {int(([microns $x] - $::core_west) / $::tap_pitch)}]
        set row [expr {int(([microns $y] - $::core_south) / $::tap_pitch)}]
        dict lappend groups ${column}_$row $iterm
    }
    return $groups
}

proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc with_places {iterms} {
    set pins {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        lappend pins [list $iterm [microns $x] [microns $y]]
    }
    return $pins
}

# Pins are split in halves along the longer side until each part is small
# and close enough for one driver. A part of a quarter of the size is kept
# whole however far it spreads, because its few pins load a long wire no
# more than a full cluster does, and a small cluster is clocked early.
proc split_cluster {pins size diameter} {
    set west Inf
    set east -Inf
    set south Inf
    set north -Inf
    foreach pin $pins {
        lassign $pin - x y
        set west [expr {min($west, $x)}]
        set east [expr {max($east, $x)}]
        set south [expr {min($south, $y)}]
        set north [expr {max($north, $y)}]
    }
    set count 0
    foreach pin $pins {
        incr count [expr {[llength $pin] > 3 ? [lindex $pin 3] : 1}]
    }
    if {$count <= $size && ($east - $west + $north - $south <= $diameter || 4 * $count <= $size)} {
        return [list $pins]
    }
    set index [expr {$east - $west >= $north - $south ? 1 : 2}]
    set sorted [lsort -real -index $index $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 $half-1] $size $diameter] [split_cluster [lrange $sorted $half end] $size $diameter]]
}

proc cluster_centre {cluster} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $cluster {
        lassign $pin - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}

# A clock gate is cloned for every cluster of its registers and stands in
# the cluster, where it drives the registers as a leaf buffer would. Its
# clock then comes from the region's tap, so a gated register is no stage
# deeper than a free one. A gate that drives an SDC clock source stays
# whole on the trunk, since the constraints name it.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set region_loads [group_by_region $register_pins]
set whole_gates {}
foreach gate $gates {
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {"$name/GCLK" in $clock_sources} {
        dict set whole_gates $name [list $gate {*}[centre_of $loads] [llength $loads]]
        puts "$name: whole, [llength $loads] pins"
        continue
    }
    set copy 0
    dict for {region iterms} [group_by_region $loads] {
        foreach cluster [split_cluster [with_places $iterms] $gate_fanout $cluster_diameter] {
            if {$copy == 0} {
                set cell $gate
            } else {
                set cell [odb::dbInst_create $block [$gate getMaster] ${name}_clone_$copy]
                foreach pin {GATE SCE} {
                    [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [clock_net ${name}_clone_$copy]
                [$cell findITerm GCLK] connect $net
                foreach pin $cluster {
                    set iterm [lindex $pin 0]
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            place_at $cell {*}[cluster_centre $cluster]
            dict lappend region_loads $region [$cell findITerm CLK]
            incr copy
        }
    }
    puts "$name: $copy copies"
}

# tap name -> x y of its load centre, and the pins it drives. A crowded
# region is shared by several taps, so that no tap drives a slow edge into
# its leaves. A gate counts as a full leaf cluster of registers.
set tap_places {}
dict for {region iterms} $region_loads {
    set pins {}
    foreach pin [with_places $iterms] {
        set weight [expr {[string match sky130_fd_sc_hd__sdlclkp* [[[[lindex $pin 0] getInst] getMaster] getName]] ? $cluster_size : 1}]
        lappend pins [list {*}$pin $weight]
    }
    set part 0
    foreach group [split_cluster $pins $tap_fanout Inf] {
        set pins [lmap pin $group {lindex $pin 0}]
        dict set tap_places clock_tap_${region}_$part [list {*}[centre_of $pins] $pins]
        incr part
    }
}

# ==========================================================================
# Trunk buffers
# ==========================================================================

set trunk_master [$db findMaster $trunk_buffer]
set trunk_end 0.0
dict for {name place} $tap_places {
    lassign $place x y
    set trunk_end [expr {max($trunk_end, [nearest_trunk_distance $x $y])}]
}
dict for {name place} $whole_gates {
    lassign $place - x y
    set trunk_end [expr {max($trunk_end, [nearest_trunk_distance $x $y])}]
}

# Stage k stands 1.5 mm times k along the trunk. Its input net carries
# the wire from the stage before and the stage's buffers alone: the trunk
# buffer that drives the next stage, and the branch buffers that drive the
# stage's taps. A trunk net that also carried a segment's taps, up to 36
# loads along 1.5 mm, reached 1.1 ns of slew at ss, and a delay cell on it
# took that slow edge. The stages are counted to the last tap, and the
# last stage has branch buffers alone.
set stages [expr {max(1, int(ceil($trunk_end / $trunk_spacing)))}]
set stage_inputs [list $clock_root]
for {set stage 0} {$stage < $stages - 1} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$stage]
    set net [clock_net clock_trunk_$stage]
    [$buffer findITerm A] connect [lindex $stage_inputs end]
    [$buffer findITerm X] connect $net
    place_at $buffer {*}[trunk_point [expr {$stage * $trunk_spacing}]]
    lappend stage_inputs $net
}
puts [format "trunk: %d stages, %d trunk buffers, %.0f um to the last tap" $stages [expr {$stages - 1}] $trunk_end]

# ==========================================================================
# Taps
# ==========================================================================

# Tap buffers stand on the trunk and drive their regions. Each is first
# given its stage: the one whose segment holds its nearest trunk point.
set taps {}
set tap_nets {}
set stage_taps {}
dict for {name place} $tap_places {
    lassign $place centre_x centre_y pins
    set distance [nearest_trunk_distance $centre_x $centre_y]
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set net [clock_net $name]
    set segment [expr {min(int($distance / $trunk_spacing), $stages - 1)}]
    [$buffer findITerm X] connect $net
    place_at $buffer {*}[trunk_point $distance]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    dict lappend stage_taps $segment [list $distance [$buffer findITerm A]]
    lappend tap_nets $net
    lappend taps $buffer
    puts [format "%-44s %5d pins, centre %6.0f %6.0f, trunk stage %d" $name [llength $pins] $centre_x $centre_y $segment]
}

# A whole gate has a stage more than a tap. Where it stands shortly after
# a stage, it takes the stage's input net, which is earlier by the branch
# buffer's delay. Elsewhere it joins its stage's taps.
set gated_nets {}
dict for {name place} $whole_gates {
    lassign $place cell centre_x centre_y count
    set distance [nearest_trunk_distance $centre_x $centre_y]
    set segment [expr {min(int($distance / $trunk_spacing), $stages - 1)}]
    set clock_pin [$cell findITerm CLK]
    $clock_pin disconnect
    if {$segment > 0 && $distance - $segment * $trunk_spacing < $gate_reach} {
        $clock_pin connect [lindex $stage_inputs $segment]
        set where "input of stage $segment"
    } else {
        dict lappend stage_taps $segment [list $distance $clock_pin]
        set where "branch of stage $segment"
    }
    lassign [trunk_point $distance] x y
    place_at $cell $x $y
    lappend gated_nets [[$cell findITerm GCLK] getNet]
    lappend taps $cell
    puts [format "%-44s %5d pins, centre %6.0f %6.0f, %s" $name $count $centre_x $centre_y $where]
}
puts "SRAM clock pins: [llength $sram_pins]"

# ==========================================================================
# Branches
# ==========================================================================

# A stage's taps, in their order along the trunk, are split into runs of
# at most branch_fanout, and each run gets a branch buffer beside the
# stage's trunk buffer, on the stage's input net. A tap is therefore as
# many stages deep as it was when it hung on the trunk net itself.
set branch_master [$db findMaster $branch_buffer]
dict for {segment loads} $stage_taps {
    set loads [lsort -real -index 0 $loads]
    set runs [expr {int(ceil([llength $loads] / double($branch_fanout)))}]
    set per_run [expr {int(ceil([llength $loads] / double($runs)))}]
    for {set run 0} {$run < $runs} {incr run} {
        set name clock_branch_${segment}_$run
        set buffer [odb::dbInst_create $block $branch_master $name]
        set net [clock_net $name]
        [$buffer findITerm A] connect [lindex $stage_inputs $segment]
        [$buffer findITerm X] connect $net
        place_at $buffer {*}[trunk_point [expr {$segment * $trunk_spacing}]]
        set run_loads [lrange $loads [expr {$run * $per_run}] [expr {($run + 1) * $per_run - 1}]]
        foreach load $run_loads {
            [lindex $load 1] connect $net
        }
        puts [format "%-44s %3d taps, %5.0f to %5.0f um along the trunk" $name [llength $run_loads] \
            [lindex $run_loads 0 0] [lindex $run_loads end 0]]
    }
}

# ==========================================================================
# Tap trees
# ==========================================================================

# A whole gate on the trunk is too weak for its stub and leaves, so a
# trunk buffer beside it takes them over.
foreach net $gated_nets {
    set gate_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate_pin $iterm
        }
    }
    set name [[$gate_pin getInst] getName]_drive
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set output [clock_net $name]
    $gate_pin disconnect
    $gate_pin connect $output
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    lassign [$gate_pin getAvgXY] - x y
    place_at $buffer [microns $x] [microns $y]
}

# Each tap drives one level of leaf buffers, one for each cluster of its
# registers, and the gates of its region. The tree builder is not used,
# since it puts a root buffer and two or three H-tree levels under every
# tap, about 1 ns more at ss.
set leaf_master [$db findMaster $leaf_buffer]
set leaves {}
foreach net [concat $tap_nets $gated_nets] {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] &&
            ![string match sky130_fd_sc_hd__sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    set count 0
    if {![llength $registers]} continue
    foreach cluster [split_cluster [with_places $registers] $cluster_size $cluster_diameter] {
        set name [$net getName]_leaf_$count
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set leaf [clock_net $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        foreach pin $cluster {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $leaf
        }
        place_at $buffer {*}[cluster_centre $cluster]
        if {$net in $tap_nets} {
            lappend leaves $leaf
        }
        incr count
    }
    puts [format "%-44s %5d registers, %3d leaf buffers" [$net getName] [llength $registers] $count]
}

# ==========================================================================
# SRAM clocks
# ==========================================================================

# Each SRAM clock pin joins the nearest leaf of a free tap, so that it is
# clocked with the registers.
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] - x y
    set best ""
    set best_gap Inf
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] - driver_x driver_y
            set gap [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} {
        fail "no register tree near [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [microns $best_gap]]
}

# ==========================================================================
# Tap levelling
# ==========================================================================

# The tree's cells stand where cts.tcl put them, over other cells, so they
# are legalized before the taps are timed. Legalized afterwards, the taps
# and gates moved enough to put padded taps up to 70 ps over the latest.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
level_clock_taps $taps -placement

# ==========================================================================
# Post-tree repair
# ==========================================================================

detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The gate clones leave long enable nets. As in resize.tcl, the test
# controls are freed so that repair reaches them.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Hold
# ==========================================================================

# Hold is repaired at ff alone (hold_procs.tcl), with the scan controls
# free, so that shift paths get their buffers too. Hold does not depend on
# the period.
set setup [dict create setup_before [setup_reading] setup_changed -]
write_db $build/4_1_cts_before_hold.odb
set hold [repair_hold_at_ff $build/4_1_cts_before_hold.odb $build/reports/cts_hold \
    [dict create mode func parasitics placement margin $hold_margin free_scan 1]]

detailed_placement
estimate_parasitics -placement
dict set setup setup_after_hold [setup_reading]
if {[setup_worse [dict get $setup setup_before] [dict get $setup setup_after_hold]]} {
    set cells [cell_record $block]
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    detailed_placement
    dict set setup setup_changed [cells_changed $block $cells]
}
check_placement
global_connect

estimate_parasitics -placement
check_constraints
dict set setup setup_after [setup_reading]

# ==========================================================================
# Report
# ==========================================================================

# The hold session's reading at ff and its worst paths follow those at ss.
set report $build/reports/cts.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out [hold_repair_lines [keep_hold_figures 4_1_cts $hold $setup]]
puts $out [format "hold WNS ss              %12.3f" [sta::worst_slack -min]]
close $out
puts [exec cat $report]

report_clock_latency >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set out [open $report a]
puts $out [exec cat $build/reports/cts_hold.rpt]
close $out

save_stage 4_1_cts
