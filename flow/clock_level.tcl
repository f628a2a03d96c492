# ==========================================================================
# clock_level.tcl : delay cells that level the clock taps
# ==========================================================================

# A tap is a tap buffer or a clock gate on the trunk.
proc tap_input {tap} {
    if {[$tap findITerm A] ne "NULL"} {
        return [$tap findITerm A]
    }
    return [$tap findITerm CLK]
}

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    fail "[[$iterm getInst] getName] has an undriven clock input"
}

# Tap buffers, and the whole gates on the trunk, which cts.tcl gives a
# drive buffer named after the gate
proc clock_taps {block} {
    set taps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clock_tap_* $name] && ![string match *_leaf_* $name]} {
            lappend taps $inst
        } elseif {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]] &&
                  [$block findInst ${name}_drive] ne "NULL"} {
            lappend taps $inst
        }
    }
    return $taps
}

# Clock pins of the registers and SRAMs that each tap reaches.
proc tap_pins {tap} {
    set pins {}
    set output [$tap findITerm X]
    if {$output eq "NULL"} {
        set output [$tap findITerm GCLK]
    }
    set pending [list [$output getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sky130_fd_sc_hd__sdlclkp* [$master getName]]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

# Earliest and latest arrival at a tap's pins, at the slow corner.
proc tap_spread {pins} {
    set early Inf
    set late -Inf
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
    }
    return [list $early $late]
}

proc first_pad {tap} {
    set driver [driver_of [tap_input $tap]]
    if {[string match clock_pad_* [$driver getName]]} {
        return $driver
    }
    return ""
}

# Delay cells go in front of an early tap only until its earliest pin lies
# within the skew window of the latest pin of the taps without one.
# Padding every tap up to the latest would add its delay to the insertion
# delay of the whole die. A cell is taken only where the longest delay seen
# for it keeps the tap below the latest. Delay cells take load off the
# trunk, which then speeds up, so a tap that has come out late loses its
# last cell again, once it stands overshoot above the latest. The
# parasitics come from the placement or from the global route, as the
# estimate option names.
proc level_clock_taps {taps estimate {overshoot 0.0}} {
    global clock_pad_cells skew_window tap_tolerance pad_guard
    set pad_index 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_pad_(\d+)$} [$inst getName] -> number]} {
            set pad_index [expr {max($pad_index, $number)}]
        }
    }

    estimate_parasitics $estimate
    set pins_of {}
    foreach tap $taps {
        dict set pins_of [$tap getName] [tap_pins $tap]
    }

    set pad_delay [dict create {*}$clock_pad_cells]
    for {set round 1} {$round <= 12} {incr round} {
        set spreads {}
        set free_lates {}
        foreach tap $taps {
            set spread [tap_spread [dict get $pins_of [$tap getName]]]
            dict set spreads [$tap getName] $spread
            if {[first_pad $tap] eq ""} {
                lappend free_lates [lindex $spread 1]
            }
        }
        if {![llength $free_lates]} {
            set free_lates [lmap spread [dict values $spreads] {lindex $spread 1}]
        }
        set latest [tcl::mathfunc::max {*}$free_lates]
        set target [expr {$latest - $skew_window}]
        set added {}
        set removed {}
        foreach tap $taps {
            lassign [dict get $spreads [$tap getName]] early late
            set pad [first_pad $tap]
            if {$late > $latest + $overshoot && $pad ne ""} {
                lappend removed [$pad getName]
                remove_buffers [get_cells [$pad getName]]
                continue
            }
            set shortfall [expr {$target - $early}]
            set room [expr {$latest - $late - $pad_guard}]
            if {$shortfall <= $tap_tolerance} continue
            set chosen ""
            dict for {cell delay} $pad_delay {
                if {$delay <= $room} {
                    set chosen $cell
                    if {$delay <= $shortfall + $tap_tolerance} break
                }
            }
            if {$chosen eq ""} continue
            set input [tap_input $tap]
            lassign [$input getAvgXY] - x y
            set name clock_pad_[incr pad_index]
            insert_buffer -buffer_cell $chosen -load_pins [get_pins [$tap getName]/[[$input getMTerm] getName]] \
                -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
            lappend added [[driver_of $input] getName] $chosen
        }
        if {![llength $added] && ![llength $removed]} break
        estimate_parasitics $estimate
        foreach {name cell} $added {
            set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
            dict set pad_delay $cell [expr {max($delay, [dict get $pad_delay $cell])}]
        }
        puts [format "levelling round %d: latest %.3f ns, target %.3f ns, %d delay cells added, %d removed" \
            $round $latest $target [expr {[llength $added] / 2}] [llength $removed]]
    }

    foreach tap $taps {
        lassign [tap_spread [dict get $pins_of [$tap getName]]] early late
        set pads 0
        set driver [driver_of [tap_input $tap]]
        while {[string match clock_pad_* [$driver getName]]} {
            incr pads
            set driver [driver_of [$driver findITerm A]]
        }
        puts [format "%-40s %5d pins  %6.3f to %6.3f ns  %d delay cells" [$tap getName] [llength [dict get $pins_of [$tap getName]]] $early $late $pads]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clock_(trunk|branch)_[0-9_]+$} [$inst getName]]} continue
        puts [format "%-40s input %6.3f ns  output %6.3f ns" [$inst getName] \
            [get_property [get_pins [$inst getName]/A] arrival_max_rise] [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
    }
}

# ==========================================================================
# Levelling on extracted wires
# ==========================================================================

# The delay cells in front of a tap, from the tap back to the trunk.
proc tap_pads {tap} {
    set pads {}
    set driver [driver_of [tap_input $tap]]
    while {[string match clock_pad_* [$driver getName]]} {
        lappend pads $driver
        set driver [driver_of [$driver findITerm A]]
    }
    return $pads
}

# The global route estimate reads a chain of delay cells up to 0.27 ns later
# than its extracted wires, and it can leave a tap without delay cells far
# below the others. On the extracted wires that the session has read, each
# round raises the taps whose earliest pin lies more than target below the
# latest pin, and lowers the taps that set the latest pin:
#   a delay cell in front of the tap is swapped for the cell that moves
#   the tap furthest
#   an early tap that no swap brings into the window gets a new delay cell
#   at its input
# A raised tap stays guard below the latest pin. A round that leaves the
# spread wider than before is undone, and the levelling stops once a round
# gains less than 5 ps. The swapped and added cells are legalized and their
# nets routed again after it. With may_add 0 (the ECO revision, whose
# netlist is frozen) delay cells are only swapped, never added. Returns
# the cells swapped and added.
proc level_taps_on_wires {taps target guard {may_add 1}} {
    global clock_pad_cells
    set cells [dict keys $clock_pad_cells]
    set pad_index 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_pad_(\d+)$} [$inst getName] -> number]} {
            set pad_index [expr {max($pad_index, $number)}]
        }
    }
    set pins_of {}
    foreach tap $taps {
        dict set pins_of [$tap getName] [tap_pins $tap]
    }

    # Best cell for each pad of a tap by the score, as {name cell score}
    set best_swap {apply {{pads cells pins score_of best} {
        set choice {}
        foreach pad $pads {
            set name [$pad getName]
            set master [[$pad getMaster] getName]
            foreach cell $cells {
                if {$cell eq $master} continue
                replace_cell $name $cell
                set score [{*}$score_of {*}[tap_spread $pins]]
                if {$score > $best + 0.005} {
                    set best $score
                    set choice [list $name $cell]
                }
                replace_cell $name $master
            }
        }
        return [list [lindex $choice 0] [lindex $choice 1] $best]
    }}}

    set spread_of {apply {{taps pins_of} {
        set early Inf
        set late -Inf
        foreach tap $taps {
            lassign [tap_spread [dict get $pins_of [$tap getName]]] tap_early tap_late
            set early [expr {min($early, $tap_early)}]
            set late [expr {max($late, $tap_late)}]
        }
        return [list $early $late]
    }}}

    set swapped 0
    set added 0
    lassign [{*}$spread_of $taps $pins_of] earliest latest
    for {set round 1} {$round <= 12} {incr round} {
        puts [format "wire levelling round %d: %.3f to %.3f ns, skew %.3f ns" $round $earliest $latest \
            [expr {$latest - $earliest}]]
        if {$latest - $earliest <= $target} break

        set undo {}
        set new_pads {}
        foreach tap $taps {
            set pins [dict get $pins_of [$tap getName]]
            lassign [tap_spread $pins] early late
            if {$early < $latest - $target} {
                set score_of [list apply {{ceiling early late} {
                    expr {$late <= $ceiling ? $early : -Inf}
                }} [expr {$latest - $guard}]]
                set best $early
                set side raised
            } elseif {$late > $latest - 0.01} {
                set score_of [list apply {{floor early late} {
                    expr {$early >= $floor ? -$late : -Inf}
                }} [expr {$earliest + $guard}]]
                set best [expr {-$late}]
                set side lowered
            } else {
                continue
            }
            lassign [{*}$best_swap [tap_pads $tap] $cells $pins $score_of $best] name cell score

            # A new delay cell where no swap reaches the window
            if {$may_add && $side eq "raised" && ($cell eq "" || $score < $latest - $target)} {
                set input [tap_input $tap]
                lassign [$input getAvgXY] - x y
                set pad_name clock_pad_[incr pad_index]
                insert_buffer -buffer_cell [lindex $cells end] \
                    -load_pins [get_pins [$tap getName]/[[$input getMTerm] getName]] \
                    -location [list [microns $x] [microns $y]] -buffer_name $pad_name -net_name $pad_name
                set pad [driver_of [tap_input $tap]]
                set pad_name [$pad getName]
                lassign [{*}$best_swap [list $pad] $cells $pins $score_of -Inf] - pad_cell pad_score
                if {$pad_cell ne "" && [{*}$score_of {*}[tap_spread $pins]] < $pad_score} {
                    replace_cell $pad_name $pad_cell
                }
                set pad_score [{*}$score_of {*}[tap_spread $pins]]
                if {$pad_score > max($early, $cell eq "" ? -Inf : $score) + 0.005} {
                    lappend new_pads $pad_name
                    puts [format "  %-36s %6.3f to %6.3f ns: %s added, %s" [$tap getName] $early $late \
                        $pad_name [[$pad getMaster] getName]]
                    continue
                }
                remove_buffers [get_cells $pad_name]
            }
            if {$cell eq ""} continue
            lappend undo $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
            replace_cell $name $cell
            puts [format "  %-36s %6.3f to %6.3f ns: %s now %s" [$tap getName] $early $late $name $cell]
        }
        if {![llength $undo] && ![llength $new_pads]} break

        lassign [{*}$spread_of $taps $pins_of] round_earliest round_latest
        if {$round_latest - $round_earliest > $latest - $earliest} {
            foreach {name master} $undo {
                replace_cell $name $master
            }
            foreach pad_name $new_pads {
                remove_buffers [get_cells $pad_name]
            }
            puts [format "wire levelling round %d undone: skew %.3f ns" $round [expr {$round_latest - $round_earliest}]]
            break
        }
        incr swapped [expr {[llength $undo] / 2}]
        incr added [llength $new_pads]
        set gain [expr {($latest - $earliest) - ($round_latest - $round_earliest)}]
        lassign [list $round_earliest $round_latest] earliest latest
        if {$gain < 0.005} {
            puts [format "wire levelling: %.3f to %.3f ns, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]
            break
        }
    }
    return [list $swapped $added]
}
