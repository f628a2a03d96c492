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

# Distance of a cell from a place {master x y orient}: sites and rows,
# and whether its orientation is the one its row takes, which is the
# place's own or, in a row of the other orientation, its mirror about x.
proc cell_move {inst place site_width row_height row_orients} {
    lassign $place master base_x base_y base_orient
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set sites [expr {abs($x - $base_x) / $site_width}]
    set rows  [expr {abs($y - $base_y) / $row_height}]
    set expected $base_orient
    if {[dict exists $row_orients $y] && [dict exists $row_orients $base_y]
        && [dict get $row_orients $y] ne [dict get $row_orients $base_y]} {
        set expected [dict get {R0 MX MX R0 MY R180 R180 MY} $base_orient]
    }
    return [list $sites $rows [expr {$orient eq $expected}]]
}

# Only cells that are new or have a new master move. The tie cells are
# padded by a site while the cells are legalized, and every cell is then
# checked against that padding. Fill and antenna repair on a routed
# database place cells against tie cells without it, so on a detailed-routed
# database the check can fail on cells that nothing moved. The placement is
# then checked again with the padding off, which still fails on any overlap
# or off-site cell.
#
# bound {sites rows} holds each cell of origin (the revision's base, the
# record by default) that is resized or moved within that many sites and
# rows of its place there. Added cells are free. The placer searches a
# window of that size round each cell, and a cell that it can't place
# there, or that ends beyond the bound, gets its master and place of the
# record back and is locked. The others are then legalized again. Added
# cells left without a site in their window are placed last with no window.
# Returns the summary line.
proc legalize_changed {block record {bound {}} {origin {}}} {
    if {![dict size $origin]} {
        set origin $record
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_orients [dict create]
    foreach row [$block getRows] {
        dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
    }

    set unchanged {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $record $name] && [lindex [dict get $record $name] 0] eq [[$inst getMaster] getName]} {
            lappend unchanged $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            lappend changed $inst
        }
    }
    set bounded {}
    foreach inst $changed {
        if {[dict exists $origin [$inst getName]]} {
            lappend bounded $inst
        }
    }

    # The placer takes its window in whole microns, which it rounds down to
    # sites and rows. A window wider than the bound is held by the check
    # after each pass.
    set window {}
    if {[llength $bound]} {
        lassign $bound bound_sites bound_rows
        set window [list [expr {max(1, int(ceil(double($bound_sites) * $site_width / $dbu)))}] \
                         [expr {max(1, int(ceil(double($bound_rows) * $row_height / $dbu)))}]]
    }

    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set locked [lock_cells $unchanged]
    set reverted {}
    if {![llength $bound]} {
        detailed_placement
    }
    set passes 20
    for {set pass 1} {[llength $bound]} {incr pass} {
        # Each pass starts every bounded cell at its place in the record, to
        # centre its window there. A new master keeps the cell's origin,
        # which for a cell mirrored about y is its right edge, so a resized
        # cell is otherwise off its place by the change in width.
        foreach inst $bounded {
            set name [$inst getName]
            if {$inst in $reverted || ![dict exists $record $name]} continue
            lassign [dict get $record $name] master x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
        }

        # A cell with no site in its window fails the whole run (DPL-0036),
        # after the others are placed. The failed cells are named in DPL-0035.
        set failed {}
        if {[catch {tee -variable messages "detailed_placement -max_displacement {$window}"} error]} {
            foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $messages] {
                dict set failed $name 1
            }
            if {![dict size $failed]} {
                fail "legalization: $error"
            }
        }

        # The placer gives every cell its row's own orientation. Cells of
        # the origin keep their mirror about y, so that one left in place or
        # moved along its row keeps its orientation. A new orientation
        # keeps the origin, not the corner, so the corner is set again.
        foreach inst $bounded {
            if {$inst in $reverted} continue
            set base_orient [lindex [dict get $origin [$inst getName]] 3]
            set orient [$inst getOrient]
            if {$base_orient in {MY R180} && $orient in {R0 MX}} {
                set location [$inst getLocation]
                $inst setOrient [dict get {R0 MY MX R180} $orient]
                $inst setLocation {*}$location
            }
        }

        set beyond {}
        foreach inst $bounded {
            lassign [cell_move $inst [dict get $origin [$inst getName]] $site_width $row_height $row_orients] \
                sites rows orient_kept
            if {[dict exists $failed [$inst getName]] || $sites > $bound_sites || $rows > $bound_rows
                || !$orient_kept} {
                lappend beyond $inst
            }
        }
        set stuck {}
        foreach inst $beyond {
            if {$inst in $reverted} {
                lappend stuck [$inst getName]
            }
        }
        if {[llength $stuck]} {
            fail "legalization: [llength $stuck] cells are beyond $bound_sites sites or $bound_rows rows\
                at their place in the record, [lindex $stuck 0] first"
        }

        # Added cells without a site in their window
        if {![llength $beyond]} {
            if {[dict size $failed]} {
                set held [lock_cells $bounded]
                detailed_placement
                unlock_cells $held
                puts "legalization pass $pass: [dict size $failed] added cells placed with no window"
            }
            break
        }
        if {$pass == $passes} {
            fail "legalization: [llength $beyond] cells still beyond $bound_sites sites or $bound_rows rows\
                after $passes passes"
        }

        # Back to the record, locked
        foreach inst $beyond {
            set name [$inst getName]
            lassign [dict get [expr {[dict exists $record $name] ? $record : $origin}] $name] master x y orient
            set base_master [[ord::get_db] findMaster $master]
            if {$base_master eq "NULL" || ![$inst swapMaster $base_master]} {
                fail "legalization: $name can't take its base master $master back"
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            lappend reverted $inst
        }
        puts "legalization pass $pass: [llength $beyond] cells beyond the bound reverted to their base size and place"
    }
    unlock_cells $locked

    if {[catch {check_placement} message]} {
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
        check_placement
        puts "legalization: padding check failed ($message); placement legal without the tie-cell padding"
    }

    set largest_sites 0
    set largest_rows 0
    foreach inst $bounded {
        lassign [cell_move $inst [dict get $origin [$inst getName]] $site_width $row_height $row_orients] sites rows
        set largest_sites [expr {max($largest_sites, $sites)}]
        set largest_rows  [expr {max($largest_rows, $rows)}]
    }
    set summary [format "legalization: %d cells legalized, %d reverted to their base size and place,\
        largest move %d sites and %d rows" [llength $changed] [llength $reverted] $largest_sites $largest_rows]
    if {[llength $bound]} {
        append summary " (bound $bound_sites sites, $bound_rows rows)"
    }
    puts $summary
    return $summary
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

# The router writes some path ends as points with a zero extension. It
# mostly reads them back as written, but it has also stopped on such a wire
# as a non-orthogonal one (DRT-1010). After a second stop, every net that
# holds such a point loses its wire and is routed again from its guides.
# Returns their count.
proc clear_unreadable_wires {block} {
    set decoder [odb::dbWireDecoder]
    set cleared 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set unreadable 0
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT_EXT && [lindex [$decoder getPoint_ext] 2] == 0} {
                set unreadable 1
                break
            }
        }
        if {$unreadable} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Routes and returns the router's last count of violations. Every routed
# net keeps its wire, and the router reads it back. A net that the router
# stops on as a non-orthogonal wire (DRT-1010) loses its wire and is routed
# again from its guides, and the route is run again.
proc route_and_count {options} {
    set block [ord::get_db_block]

    # Nets that keep their wires keep their guides too. The router leaves
    # them in place for its first three passes and then moves those at a
    # violation. A net with a wire and no guide is fixed, and a route with
    # every guide cleared stalls on violations against such wires.
    set kept 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
            incr kept
        }
    }
    if {$kept} {
        puts "detailed route: $kept routed nets keep their wires and guides"
    }
    set stopped 0
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -variable messages "detailed_route $options"} error]} break
        set nets {}
        foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $messages] {
            lappend nets $name
        }
        set nets [lsort -unique $nets]
        if {![llength $nets] || $attempt > 5} {
            fail "detailed route: $error"
        }
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                fail "detailed route: no net $name to route again"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        incr stopped [llength $nets]
        puts "detailed route: [llength $nets] nets with unreadable wires are routed again"
        if {$attempt == 2} {
            set cleared [clear_unreadable_wires $block]
            incr stopped $cleared
            puts "detailed route: $cleared more nets with zero-extension path ends are routed again"
        }
    }
    puts "detailed route: $stopped nets lost their wires after DRT-1010 stops"
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $messages]
    if {![llength $counts]} {
        fail "detailed route gave no count of violations"
    }
    return [lindex $counts end]
}

# Layers over the antenna rule in a check_antennas report, by net
proc antenna_layers {report} {
    set layers [dict create]
    set net ""
    set layer ""
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line - net]} continue
        if {[regexp {^\s+Layer:\s+(\S+)} $line - layer]} continue
        if {[string match "*(VIOLATED)*" $line]} {
            dict set layers $net $layer 1
        }
    }
    close $in
    dict for {net found} $layers {
        dict set layers $net [dict keys $found]
    }
    return $layers
}

# True where two rectangles share some area, not just an edge
proc rects_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Moves each guide of net on layer that spans three or more gcells two
# layers up, to the next layer of the same direction. The layer keeps the
# gcells where the guide meets a pin or another guide, and the layer
# between gets the same gcells for the vias. Returns the guides moved.
proc lift_guides {block net layer} {
    set tech         [[ord::get_db] getTech]
    set level        [$layer getRoutingLevel]
    set bottom_level [[$tech findLayer [lindex $::signal_layers 0]] getRoutingLevel]
    set top_level    [[$tech findLayer [lindex $::signal_layers end]] getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < $bottom_level || $level + 2 > $top_level} {
        return 0
    }
    set via_layer [$tech findRoutingLayer [expr {$level + 1}]]
    set upper     [$tech findRoutingLayer [expr {$level + 2}]]
    if {[$upper getDirection] ne [$layer getDirection]} {
        return 0
    }
    set grid [$block getGCellGrid]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set lines [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}]

    set guides [$net getGuides]
    set anchors {}
    foreach iterm [$net getITerms] {
        lappend anchors [$iterm getBBox]
    }
    set lifted 0
    foreach guide $guides {
        if {[$guide getLayer] ne $layer} continue
        set box [$guide getBox]
        lassign [expr {$horizontal ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}] low high

        # Gcells along the guide
        set edges [list $low]
        foreach line $lines {
            if {$line > $low && $line < $high} {
                lappend edges $line
            }
        }
        lappend edges $high
        if {[llength $edges] < 4} continue

        set tiles {}
        foreach start [lrange $edges 0 end-1] end [lrange $edges 1 end] {
            lappend tiles [expr {$horizontal ? [odb::new_Rect $start [$box yMin] $end [$box yMax]]
                                             : [odb::new_Rect [$box xMin] $start [$box xMax] $end]}]
        }
        set kept [list [lindex $tiles 0] [lindex $tiles end]]
        foreach tile [lrange $tiles 1 end-1] {
            set touched 0
            foreach other $guides {
                if {$other ne $guide && [rects_overlap $tile [$other getBox]]} {
                    set touched 1
                    break
                }
            }
            foreach anchor $anchors {
                if {$touched || [rects_overlap $tile $anchor]} {
                    set touched 1
                    break
                }
            }
            if {$touched} {
                lappend kept $tile
            }
        }

        # A guide's via layer is its own for a wire and the layer above
        # for a via.
        set congested [$guide isCongested]
        odb::dbGuide_create $net $upper $upper $box $congested
        foreach tile $kept {
            odb::dbGuide_create $net $layer $via_layer $tile $congested
            odb::dbGuide_create $net $via_layer $upper $tile $congested
        }
        odb::dbGuide_destroy $guide
        incr lifted
    }
    return $lifted
}

# Antenna repair on routed wires, with a route after each round that
# placed diodes (a round that places none ends the repair). Every cell is
# locked while the diodes are placed, since the legalizer would otherwise
# move routed cells away from their wires. A net that gets a diode loses
# its wire and is routed again from its guides, so that the router joins
# the diode's pin.
#
# With every cell locked a diode can land rows away from its gate, and the
# router then joins it on the layer above the one over the rule, so the
# gate's run on that layer stays unprotected. A net still over the rule
# after a round that gave it a diode therefore also has its long runs on
# the failing layer moved two layers up, which leaves the gate a stub there
# and puts the run where the diode and the driver are joined.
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
    set tech [[ord::get_db] getTech]
    set checked [file rootname $report]_before.rpt
    set before [check_antennas -report_file $checked]
    set nets $before
    set diodes [{*}$count_diodes $block]
    set given [dict create]
    for {set round 0} {$round < $rounds && $nets > 0} {incr round} {
        set present [dict create]
        foreach inst [$block getInsts] {
            dict set present [$inst getName] 1
        }

        set locked [lock_cells [$block getInsts]]
        repair_antennas $::diode_cell -iterations 1 -ratio_margin $margin -allow_congestion
        unlock_cells $locked
        set placed 0
        set cleared [dict create]
        foreach inst [$block getInsts] {
            if {[dict exists $present [$inst getName]] || [[$inst getMaster] getName] ne $::diode_cell} continue
            incr placed
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                dict set cleared [$net getName] $net
            }
        }

        # Runs lifted where a diode did not help
        set lifted 0
        dict for {name layers} [antenna_layers $checked] {
            if {![dict exists $given $name]} continue
            set net [$block findNet $name]
            set moved 0
            foreach layer $layers {
                incr moved [lift_guides $block $net [$tech findLayer $layer]]
            }
            if {$moved} {
                dict set cleared $name $net
                incr lifted $moved
            }
        }
        set given $cleared

        dict for {name net} $cleared {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "antenna round [expr {$round + 1}]: $nets nets, $placed diodes placed, $lifted guides lifted,\
            [dict size $cleared] nets to route again"
        if {![dict size $cleared]} break
        set markers [route_and_count $options]
        set checked $report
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
    rename_nets_apart $block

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

    read_extracted $folder/final
}

# ==========================================================================
# Parasitics
# ==========================================================================

# A Verilog module has one name space for wires and instances, and a SPEF
# net named as a cell is not found when it is read back (STA-1650). The
# clock tree names each of its nets after the driver. Such nets are renamed.
proc rename_nets_apart {block} {
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    puts "nets renamed apart from instances: $renamed"
}

# Extracts each corner with its rules to prefix_CORNER.spef and reads the
# files of the corners that the session has loaded. The timer sees
# extract_parasitics only through a SPEF.
proc read_extracted {prefix} {
    rename_nets_apart [ord::get_db_block]
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    dict for {corner rules} $::extraction_rules {
        extract_parasitics -ext_model_file $rules
        file delete ${prefix}_$corner.spef
        write_spef ${prefix}_$corner.spef
        if {![file exists ${prefix}_$corner.spef]} {
            fail "no parasitics were extracted for $corner"
        }
    }
    foreach corner [dict keys $::extraction_rules] {
        if {[sta::find_scene $corner] ne "NULL"} {
            read_spef -corner $corner ${prefix}_$corner.spef
        }
    }
}
