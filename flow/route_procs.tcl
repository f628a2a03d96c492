# ==========================================================================
# route_procs.tcl : incremental routing and routed views
# ==========================================================================

# ==========================================================================
# Cell records
# ==========================================================================

# Master, location and orientation of every instance, by name
proc cell_record {block} {
    set record [dict create]
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# Locked for one run of the placer
proc lock_cells {cells} {
    set locked {}
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}

# Only cells that are new or have a new master move.
proc legalize_changed {block record} {
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $record $name] && [lindex [dict get $record $name] 0] eq [[$inst getMaster] getName]} {
            lappend unchanged $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set locked [lock_cells $unchanged]
    detailed_placement
    unlock_cells $locked
    check_placement
}

# ==========================================================================
# Routing
# ==========================================================================

# Removes the wires of every net on a cell that was added, resized or
# moved since the record, and returns the counts of cells and nets.
proc clear_touched_wires {block record} {
    set touched_cells 0
    set touched_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $record $name] && [dict get $record $name] eq
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        incr touched_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set touched_nets [$net getName] $net
        }
    }
    dict for {name net} $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [list $touched_cells [dict size $touched_nets]]
}

# Routes and returns the router's last count of violations.
proc route_and_count {options} {
    tee -variable messages "detailed_route $options"
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $messages]
    if {![llength $counts]} {
        fail "detailed route gave no count of violations"
    }
    return [lindex $counts end]
}

# Antenna repair on routed wires, with a route after each round that
# placed diodes. Every cell is locked while the diodes are placed, since
# the legalizer would otherwise move routed cells away from their wires.
# Returns the antenna nets before and after, the diodes added and the
# last count of route violations.
proc repair_routed_antennas {block rounds margin options report markers} {
    set count_diodes {apply {{block} {
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $::diode_cell} {
                incr count
            }
        }
        return $count
    }}}
    set before [check_antennas -report_file [file rootname $report]_before.rpt]
    set nets $before
    set diodes [{*}$count_diodes $block]
    for {set round 0} {$round < $rounds && $nets > 0} {incr round} {
        set locked [lock_cells [$block getInsts]]
        set repaired [repair_antennas $::diode_cell -iterations 1 -ratio_margin $margin]
        unlock_cells $locked
        if {$repaired} {
            set markers [route_and_count $options]
        }
        set nets [check_antennas -report_file $report]
    }
    return [list $before $nets [expr {[{*}$count_diodes $block] - $diodes}] $markers]
}

# ==========================================================================
# Views
# ==========================================================================

# Database, DEF, netlist and one SPEF per corner, written to folder as
# final.*. The database and DEF are written ahead of extraction, which
# drops the router's patches.
proc write_routed_views {block folder} {
    # A Verilog module has one name space for wires and instances, so a
    # net named as a cell is renamed first.
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    puts "nets renamed apart from instances: $renamed"

    write_db $folder/final.odb
    write_def $folder/final.def

    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {!$signal_pins} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $folder/final.v

    define_process_corner -ext_model_index 0 X
    dict for {corner rules} $::extraction_rules {
        extract_parasitics -ext_model_file $rules
        file delete $folder/final_$corner.spef
        write_spef $folder/final_$corner.spef
        if {![file exists $folder/final_$corner.spef]} {
            fail "no parasitics were extracted for $corner"
        }
    }
    foreach corner [dict keys $::extraction_rules] {
        read_spef -corner $corner $folder/final_$corner.spef
    }
}
