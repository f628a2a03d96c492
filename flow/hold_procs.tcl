# ==========================================================================
# hold_procs.tcl : hold repair in a session of the fast corner
# ==========================================================================

# With ss and ff in one session, OpenSTA gives the generated clock aclk the
# slow corner's source latency at ff too. A stage's own session therefore
# loads ss alone, and its hold repair runs in a session of its own with ff
# alone (flow/hold_repair.tcl). That session writes its changes, and the
# stage applies them to its design, then judges setup again at ss.

# ==========================================================================
# Stage
# ==========================================================================

# As load_stage (load.tcl), with one corner's views
proc load_corner_stage {name corner} {
    global build signal_layers clock_layers
    read_corner_views $corner
    read_db $build/$name.odb
    read_constraints
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# ==========================================================================
# Records
# ==========================================================================

# repair_timing names every hold buffer hold<N>, and the ECO's delay cells
# are named the same way.
proc hold_buffer_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# Net of every instance pin and port, by "instance pin" and "port name"
proc connection_record {block} {
    set record [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set record [list $name [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
    }
    foreach bterm [$block getBTerms] {
        dict set record [list port [$bterm getName]] [[$bterm getNet] getName]
    }
    return $record
}

# ==========================================================================
# Changes of a hold session
# ==========================================================================

# Writes what changed since the records, one change a line, in the order
# in which apply_hold_edits makes them: new nets, new cells, new masters,
# then pins and ports on another net. A session that removed a cell or a
# net stops, since its changes could not be applied in that form.
proc write_hold_edits {block cells nets connections file} {
    set out [open $file w]
    puts $out "# Changes of a hold session at ff, from flow/hold_repair.tcl"

    set present [dict create]
    foreach net [$block getNets] {
        dict set present [$net getName] 1
        if {![dict exists $nets [$net getName]]} {
            puts $out [list net [$net getName] [$net getSigType]]
        }
    }
    foreach name [dict keys $nets] {
        if {![dict exists $present $name]} {
            fail "hold session removed net $name"
        }
    }

    set present [dict create]
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        set master [[$inst getMaster] getName]
        if {![dict exists $cells $name]} {
            puts $out [list cell $name $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        } elseif {[lindex [dict get $cells $name] 0] ne $master} {
            lappend resized [list master $name $master]
        }
    }
    foreach name [dict keys $cells] {
        if {![dict exists $present $name]} {
            fail "hold session removed cell $name"
        }
    }
    foreach line $resized {
        puts $out $line
    }

    dict for {key net} [connection_record $block] {
        set old [expr {[dict exists $connections $key] ? [dict get $connections $key] : "-"}]
        if {$net ne $old} {
            puts $out [list connect {*}$key $net]
        }
    }
    close $out
}

# Makes the changes that write_hold_edits wrote. Returns the count of
# cells added.
proc apply_hold_edits {block file} {
    set db [ord::get_db]
    set in [open $file]
    set added 0
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line]} continue
        set fields [lassign $line kind]
        switch -- $kind {
            net {
                lassign $fields name type
                set net [odb::dbNet_create $block $name]
                $net setSigType $type
            }
            cell {
                lassign $fields name master x y orient status
                set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus $status
                incr added
            }
            master {
                lassign $fields name master
                [$block findInst $name] swapMaster [$db findMaster $master]
            }
            connect {
                lassign $fields owner pin name
                if {$owner eq "port"} {
                    set term [$block findBTerm $pin]
                } else {
                    set term [[$block findInst $owner] findITerm $pin]
                }
                $term disconnect
                if {$name ne "-"} {
                    $term connect [$block findNet $name]
                }
            }
            default {
                close $in
                fail "$file: unparsed line: $line"
            }
        }
    }
    close $in
    return $added
}

# ==========================================================================
# Extracted wires
# ==========================================================================

# Reads the nets of a SPEF file whose pins are still those of the design,
# through a copy that leaves out the others. A net that a repair has split
# or joined since the extraction keeps its placement estimate, as it would
# in the repair's own session. Names are compared without their escapes,
# which the database and the SPEF writer place differently. Returns the
# counts of nets kept and left out.
proc read_spef_unchanged {corner spef copy} {
    set plain [list "\\" ""]
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [string map $plain [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [string map $plain [$bterm getName]]
        }
        dict set pins [string map $plain [$net getName]] [lsort $names]
    }

    set in [open $spef]
    set out [open $copy w]
    set names [dict create]
    set kept 0
    set dropped 0
    set section header
    while {[gets $in line] >= 0} {
        switch -glob -- $line {
            {\*NAME_MAP*} {
                set section map
            }
            {\*D_NET *} {
                set section net
                set block [list $line]
                set net [lindex [split $line] 1]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                set net [string map $plain $net]
                set connections {}
                continue
            }
            {\*CONN*} {
                set section connections
            }
            {\*CAP*} - {\*RES*} {
                set section net
            }
            {\*END*} {
                lappend block $line
                if {[dict exists $pins $net] && [lsort $connections] eq [dict get $pins $net]} {
                    puts $out [join $block "\n"]
                    incr kept
                } else {
                    incr dropped
                }
                set section between
                continue
            }
        }
        switch -- $section {
            header - between {
                puts $out $line
            }
            map {
                puts $out $line
                if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
                    dict set names $index [string map $plain $name]
                }
            }
            connections {
                lappend block $line
                if {[regexp {^\*([IP])\s+(\S+)} $line -> kind name]} {
                    if {$kind eq "I"} {
                        set colon [string last : $name]
                        set owner [string range $name 0 $colon-1]
                        if {[dict exists $names $owner]} {
                            set owner [dict get $names $owner]
                        }
                        lappend connections [string map $plain $owner][string range $name $colon end]
                    } else {
                        if {[dict exists $names $name]} {
                            set name [dict get $names $name]
                        }
                        lappend connections [string map $plain $name]
                    }
                }
            }
            net {
                lappend block $line
            }
        }
    }
    close $in
    close $out
    read_spef -corner $corner $copy
    return [list $kept $dropped]
}

# ==========================================================================
# Hold session
# ==========================================================================

# Repairs hold on a written database in a session of flow/hold_repair.tcl
# with the options it lists, and makes the session's changes in this
# session's design, which must be the database as written. The session's
# files are named with the prefix. Returns its figures.
proc repair_hold_at_ff {database prefix options} {
    foreach suffix {.txt _edits.txt .rpt .log} {
        file delete $prefix$suffix
    }
    set limits [expr {[info exists ::eco_limits] ? $::eco_limits : "base"}]
    set command [list env BUILD=$::build THREADS=$::env(THREADS) ECO_LIMITS=$limits HOLD_DATABASE=$database \
        HOLD_OUT=$prefix HOLD_OPTIONS=$options openroad -exit -no_init -no_splash -threads $::env(THREADS) \
        flow/hold_repair.tcl]
    set start [clock seconds]
    if {[catch {exec {*}$command >& $prefix.log}] || ![file exists $prefix.txt]} {
        set lines [regexp -all -inline -line {^(?:FAIL|\[ERROR|Error).*$} [exec cat $prefix.log]]
        fail "hold session on $database: [lindex [concat $lines {{no message}}] 0] (see $prefix.log)"
    }
    set in [open $prefix.txt]
    set figures [gets $in]
    close $in
    foreach key {hold_before hold_after endpoints_before endpoints_after buffers_before buffers_after cells} {
        if {[catch {dict get $figures $key} value] || ![string is double -strict $value]} {
            fail "$prefix.txt: no $key in its figures"
        }
    }

    set block [ord::get_db_block]
    set added [apply_hold_edits $block ${prefix}_edits.txt]
    if {[llength [$block getInsts]] != [dict get $figures cells]} {
        fail "hold session changes: [llength [$block getInsts]] cells here, [dict get $figures cells] in the session"
    }
    puts [format "hold session at ff: %d s, hold WNS %.3f ns before, %.3f ns after, %d cells added" \
        [expr {[clock seconds] - $start}] [dict get $figures hold_before] [dict get $figures hold_after] $added]
    return $figures
}

# ==========================================================================
# Setup at ss
# ==========================================================================

proc setup_reading {} {
    return [list [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Hold buffers inserted at ff cannot see setup at ss, so each stage reads
# setup again after applying them and repairs it where WNS or TNS fell.
proc setup_worse {before after} {
    lassign $before wns tns
    lassign $after new_wns new_tns
    return [expr {$new_wns < $wns - 0.0005 || $new_tns < $tns - 0.0005}]
}

# Cells added, resized or moved since a record of cell_record
proc cells_changed {block record} {
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $record $name] || [dict get $record $name] ne
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            incr count
        }
    }
    return $count
}

# ==========================================================================
# Report
# ==========================================================================

# Keeps a stage's hold repair figures in the database as the property
# "hold repair STAGE": those of the hold session at ff, and setup at ss
# before hold repair, after it and after any setup repair. setup is a dict
# of setup_before, setup_after_hold and setup_after, each WNS and TNS, and
# setup_changed, the cells that setup repair changed, or "-" where it was
# not needed. Returns the figures.
proc keep_hold_figures {stage hold setup} {
    set block [ord::get_db_block]
    set figures [dict merge $hold $setup]
    set property [odb::dbStringProperty_find $block "hold repair $stage"]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block "hold repair $stage" $figures
    } else {
        $property setValue $figures
    }
    return $figures
}

# Report lines of the figures of keep_hold_figures
proc hold_repair_lines {figures} {
    set lines [list [format "%-26s %12s %12s" "hold at ff alone" before after]]
    foreach {label key style} {"hold WNS ff (ns)" hold %12.3f "hold TNS ff (ns)" hold_tns %12.3f
                               "hold endpoints ff" endpoints %12d "hold buffers" buffers %12d} {
        lappend lines [format "%-26s $style $style" $label [dict get $figures ${key}_before] [dict get $figures ${key}_after]]
    }
    set clocks [lsort -unique [concat [dict keys [dict get $figures clocks_before]] [dict keys [dict get $figures clocks_after]]]]
    foreach clock $clocks {
        set counts {}
        foreach phase {before after} {
            set entry [expr {[dict exists $figures clocks_$phase $clock] ? [dict get $figures clocks_$phase $clock] : 0}]
            lappend counts [lindex $entry 0]
        }
        lappend lines [format "%-26s %12d %12d" "under the margin, $clock" {*}$counts]
    }

    lappend lines [format "%-26s %12s %12s %12s" "setup at ss alone" "before hold" "after hold" "after repair"]
    foreach {label index style} {"setup WNS ss (ns)" 0 %12.3f "setup TNS ss (ns)" 1 %12.3f} {
        lappend lines [format "%-26s $style $style $style" $label [lindex [dict get $figures setup_before] $index] \
            [lindex [dict get $figures setup_after_hold] $index] [lindex [dict get $figures setup_after] $index]]
    }
    if {[dict get $figures setup_changed] eq "-"} {
        lappend lines "setup repair after hold: not run, setup at ss no worse"
    } else {
        lappend lines "setup repair after hold: [dict get $figures setup_changed] cells added, resized or moved"
    }
    return [join $lines "\n"]
}
