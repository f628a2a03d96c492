# ==========================================================================
# macros.tcl : SRAM rows, found by master and instance name
# ==========================================================================

source flow/load.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east  [microns [$core xMax]]
set core_north [microns [$core yMax]]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}

proc find_sram {pattern} {
    set found {}
    foreach inst $::srams {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "SRAM pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

set sram_width  [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]

# Gaps are rounded up to whole sites, so that snapping never narrows them.
proc whole_sites {length} {
    return [expr {$::site_width * ceil($length / $::site_width - 1e-6)}]
}
set row_gap [whole_sites $row_gap]
set centre_channel [whole_sites $centre_channel]

# Put the bounding box of an SRAM at x y, in microns, snapped to the site
# columns and the manufacturing grid.
proc put_sram {pattern x y orient} {
    set inst [find_sram $pattern]
    set x [expr {$::core_west + $::site_width * round(($x - $::core_west) / $::site_width)}]
    set y [expr {0.005 * round($y / 0.005)}]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[dbu $x] - [$box xMin]}] [expr {[dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-3s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# Top edge near the routing offset above a multiple of the pitch.
proc snap_top {y} {
    set top [expr {$y + $::sram_height}]
    set top [expr {$::top_edge_pitch * round(($top - $::top_edge_offset) / $::top_edge_pitch) + $::top_edge_offset}]
    return [expr {$top - $::sram_height}]
}

# ==========================================================================
# North row
# ==========================================================================

# From north_row_start east of the west core edge, flush with the north
# core edge, port-0 faces to the south.
set north_y [expr {$core_north - $sram_height}]
set x [expr {$core_west + [whole_sites $north_row_start]}]
foreach {pattern orient} $macro_north {
    put_sram $pattern $x $north_y $orient
    set north_row_east [expr {$x + $sram_width}]
    set x [expr {$x + $sram_width + $row_gap}]
}

# ==========================================================================
# South row
# ==========================================================================

# Packed to the east core edge and flush with the south one, port-0 faces
# to the north. The span west of it is left to the AXI pins.
set count [expr {[llength $macro_south] / 2}]
set x [expr {$core_east - $count * $sram_width - ($count - 1) * $row_gap}]
set south_row_west $x
foreach {pattern orient} $macro_south {
    put_sram $pattern $x $core_south $orient
    set x [expr {$x + $sram_width + $row_gap}]
}

# ==========================================================================
# Centre pair
# ==========================================================================

# In the middle of the band between the rows, with a channel between them
# and logic on every side.
set band_south [expr {$core_south + $sram_height}]
set band_north $north_y
set count [expr {[llength $macro_centre] / 2}]
set pair_width [expr {$count * $sram_width + ($count - 1) * $centre_channel}]
set centre_y [snap_top [expr {($band_south + $band_north - $sram_height) / 2}]]
set x [expr {($core_west + $core_east - $pair_width) / 2}]
set pair_west $x
foreach {pattern orient} $macro_centre {
    put_sram $pattern $x $centre_y $orient
    set x [expr {$x + $sram_width + $centre_channel}]
}

# ==========================================================================
# Legality
# ==========================================================================

set boxes {}
foreach inst $srams {
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    lappend boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Two macros that overlap in one axis must be a channel apart in the other.
foreach first $boxes {
    foreach second $boxes {
        lassign $first  name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] >= 0} continue
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {max($gap_x, $gap_y) < $min_channel} {
            fail [format "%s and %s are %.1f um apart, under %.1f" $name_a $name_b [expr {max($gap_x, $gap_y)}] $min_channel]
        }
    }
}

# ==========================================================================
# Channel blockages
# ==========================================================================

# The placer fills narrow channels with logic and global routing overflows
# at their mouths, so they get soft blockages: only legalization and repair
# buffers may use them.
set blockages 0
foreach first $boxes {
    foreach second $boxes {
        lassign $first  name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        if {$gap <= 0 || $gap >= $soft_channel || $by0 >= $ay1 || $ay0 >= $by1} continue
        set blockage [odb::dbBlockage_create $block [dbu $ax1] [dbu [expr {max($ay0, $by0)}]] \
            [dbu $bx0] [dbu [expr {min($ay1, $by1)}]]]
        $blockage setSoft
        incr blockages
    }
}
puts "soft channel blockages: $blockages"

# The placer sees no macro as an obstacle to wiring, and left alone it
# splits the MRC logic north and south of the anchor RAM, whose nets then
# go round the RAM in the global route. A soft blockage over the band
# north of the pair keeps the logic on one side. Repair buffers and
# legalization may still use it.
set closed_south [expr {$centre_y + $sram_height + $centre_north_margin}]
set closed_north [expr {$north_y - $centre_north_margin}]
if {$closed_north - $closed_south > 1.0} {
    set closed [odb::dbBlockage_create $block [dbu $pair_west] [dbu $closed_south] \
        [dbu [expr {$pair_west + $pair_width}]] [dbu $closed_north]]
    $closed setSoft
    puts [format "soft blockage north of the centre pair: y %.1f to %.1f um" $closed_south $closed_north]
}

# The strip east of the north row is closed to placement, so that nothing
# lies farther from the clock entry than the row's east RAM. A column along
# the RAM's east face stays open for the tie cells of its port-1 pins.
set strip_west [expr {$north_row_east + $strip_margin}]
if {$core_east - $strip_west > 1.0} {
    odb::dbBlockage_create $block [dbu $strip_west] [dbu $north_y] [dbu $core_east] [dbu $core_north]
    puts [format "placement blockage east of the north row: %.1f to %.1f um" $strip_west $core_east]
}

save_stage 2_2_macros
