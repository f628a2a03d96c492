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

set north_y [expr {$core_north - $sram_height}]
set north_gap [expr {($core_east - $core_west - 3 * $sram_width) / 2}]
set x $core_west
foreach {pattern orient} $macro_north {
    put_sram $pattern $x $north_y $orient
    set x [expr {$x + $sram_width + $north_gap}]
}

# ==========================================================================
# South row
# ==========================================================================

set x [expr {$core_west + $south_row_start}]
foreach {pattern orient} $macro_south {
    put_sram $pattern $x $core_south $orient
    set x [expr {$x + $sram_width + $south_channel}]
}

# ==========================================================================
# Centre band
# ==========================================================================

# Packed towards the east, so that the band's west end stays open for the
# grid write path and the clock entry. The column left at the east edge joins
# the two channels beside the LLR and a-priori pins.
set centre_y [snap_top [expr {($core_south + $core_north - $sram_height) / 2}]]
set x [expr {$core_east - $east_margin - 3 * $sram_width - 2 * $centre_channel}]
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

save_stage 2_2_macros
