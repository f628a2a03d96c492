# ==========================================================================
# taps.tcl : row cuts around macros and well taps
# ==========================================================================

source flow/load.tcl
load_stage 2_3_pins

tapcell -distance 14 -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo_y

# ==========================================================================
# Closed strip
# ==========================================================================

# The tap command ignores placement blockages. Rows under a hard one would
# hold neither cells nor taps, so they are cut back to its west edge, and
# the taps on them go too.
source flow/cut_rows.tcl
cut_rows_at_blockages

# ==========================================================================
# Taps the cut rows lost
# ==========================================================================

# The tap command alternates taps between rows, so a row shares each of its
# two wells with the row beside it, and a cell is tapped along a well by a
# tap in either row. A row that runs on past the end of a cut row loses
# that row's taps along the well they share. Each row gets a tap of its own
# in every stretch that lies beyond tap_reach of a tap in the row or in the
# row across that well.
set tap_reach 14.0
set block     [ord::get_db_block]
set dbu       [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach     [expr {round($tap_reach * $dbu)}]
set tap_cell  [[ord::get_db] findMaster $tap_master]
set tap_width [$tap_cell getWidth]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

# The first stretch of a row, from its west end, that no tap of the row or
# of the row across the well at y_other reaches, as {x_min x_max}, or empty.
proc untapped_stretch {taps_by_row y y_other x_min x_max reach} {
    set taps {}
    foreach y_row [list $y $y_other] {
        if {[dict exists $taps_by_row $y_row]} {
            lappend taps {*}[dict get $taps_by_row $y_row]
        }
    }
    set covered $x_min
    foreach tap [lsort -integer -index 0 $taps] {
        lassign $tap tap_min tap_max
        if {$tap_max + $reach < $x_min || $tap_min - $reach > $x_max} continue
        if {$tap_min - $reach > $covered} {
            return [list $covered [expr {$tap_min - $reach}]]
        }
        set covered [expr {max($covered, $tap_max + $reach)}]
    }
    if {$covered < $x_max} {
        return [list $covered $x_max]
    }
    return {}
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site_width [[$row getSite] getWidth]
    foreach y_other [list [expr {$y - $row_height}] [expr {$y + $row_height}]] {
        while {[llength [set stretch [untapped_stretch $taps_by_row $y $y_other [$box xMin] [$box xMax] $reach]]]} {
            lassign $stretch gap_min gap_max
            set x [expr {min($gap_min + $reach, $gap_max - $tap_width)}]
            set x [expr {max([$box xMin], [$box xMin] + ($x - [$box xMin]) / $site_width * $site_width)}]
            set tap [odb::dbInst_create $block $tap_cell TAP_EDGE_[incr edge_taps]]
            $tap setOrient [$row getOrient]
            $tap setLocation $x $y
            $tap setPlacementStatus LOCKED
            dict lappend taps_by_row $y [list $x [expr {$x + $tap_width}]]
        }
    }
}
puts "taps added where the cut rows left stretches untapped: $edge_taps"

save_stage 2_4_taps
