# ==========================================================================
# clock_trim.tcl : delay cells trimmed on the routed tree
# ==========================================================================

# On the extracted wires of the routed tree, a padded tap that comes out
# later than the latest free tap takes the next smaller delay cell that
# cuts at least its overshoot, by the delays of clock_pad_cells, or loses
# its cell where none does. The estimates that the levelling ran on read
# some padded taps over 100 ps early. Returns the lines of a report.
proc trim_clock_pads {taps} {
    global clock_pad_cells
    set db [ord::get_db]
    set spreads {}
    set free_lates {}
    foreach tap $taps {
        set spread [tap_spread [tap_pins $tap]]
        dict set spreads [$tap getName] $spread
        if {[first_pad $tap] eq ""} {
            lappend free_lates [lindex $spread 1]
        }
    }
    if {![llength $free_lates]} {
        fail "pad trim: every tap is padded"
    }
    set latest [tcl::mathfunc::max {*}$free_lates]
    set cells [dict keys $clock_pad_cells]
    set lines [list [format "latest free tap %.3f ns" $latest]]
    foreach tap $taps {
        lassign [dict get $spreads [$tap getName]] early late
        set pad [first_pad $tap]
        if {$pad eq "" || $late <= $latest} continue
        set overshoot [expr {$late - $latest}]
        set current [[$pad getMaster] getName]
        set index [lsearch -exact $cells $current]
        if {$index < 0} {
            fail "pad trim: [$pad getName] is a $current, which clock_pad_cells does not list"
        }
        set chosen ""
        foreach cell [lrange $cells [expr {$index + 1}] end] {
            if {[dict get $clock_pad_cells $current] - [dict get $clock_pad_cells $cell] >= $overshoot} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            remove_buffers [get_cells [$pad getName]]
            set action removed
        } else {
            $pad swapMaster [$db findMaster $chosen]
            set action "now $chosen"
        }
        lappend lines [format "%-36s %6.3f ns, %3.0f ps over: %s %s" [$tap getName] $late \
            [expr {1000 * $overshoot}] $current $action]
    }
    return $lines
}
