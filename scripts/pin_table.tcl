# ==========================================================================
# pin_table.tcl : signal and supply pin tables of a final database
# ==========================================================================

# Run from the root: DATABASE=build/flow/final.odb PIN_TABLE=doc/integration_pins.inc
# openroad -exit -no_init scripts/pin_table.tcl

proc fail {message} {
    puts "FAIL pin-table: $message"
    exit 1
}

foreach name {DATABASE PIN_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(DATABASE)
set table    $::env(PIN_TABLE)
if {![file readable $database]} {
    fail "no database $database"
}
if {[catch {exec sha256sum $database} sum]} {
    fail "can't read $database: $sum"
}
set sum [lindex $sum 0]
if {[catch {read_db $database} message]} {
    fail "can't read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ==========================================================================
# Formatting
# ==========================================================================

# Microns from database units, with thousands grouped and no trailing zeros
# past the second decimal.
proc um {value} {
    set text [string trimright [format %.4f [expr {double($value) / $::units}]] 0]
    if {[regexp {\.\d?$} $text]} {
        set text [format %.2f $text]
    }
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

# Spacing of sorted positions: the value when it is uniform, or the most
# common one with its share.
proc pitch {positions} {
    if {[llength $positions] < 2} {
        return ""
    }
    set counts [dict create]
    foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
        dict incr counts [expr {$b - $a}]
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set spacings [expr {[llength $positions] - 1}]
    if {[dict get $counts $best] == $spacings} {
        return [um $best]
    }
    return "[um $best] ([dict get $counts $best] of $spacings)"
}

proc span {values} {
    set values [lsort -real -unique $values]
    if {[llength $values] == 1} {
        return [um [lindex $values 0]]
    }
    return "[um [lindex $values 0]] to [um [lindex $values end]]"
}

proc write_table {channel title header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set rule [join $rule "  "]
    set line {}
    foreach cell $header width $widths {
        lappend line [format "%-*s" $width $cell]
    }
    puts $channel ".. table:: $title\n"
    puts $channel "   $rule"
    puts $channel "   [string trimright [join $line {  }]]"
    puts $channel "   $rule"
    foreach row $rows {
        set line {}
        foreach cell $row width $widths {
            lappend line [format "%-*s" $width $cell]
        }
        puts $channel "   [string trimright [join $line {  }]]"
    }
    puts $channel "   $rule\n"
}

# ==========================================================================
# Signal pins
# ==========================================================================

# Each pin is one placed shape on a die edge. Its centre is measured along
# the edge from the south-west corner, kept as twice the database value so
# that it stays an integer.
set sides {south west east north}
set edge_pins [dict create]
set supply_terms {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_terms $bterm
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] placed shapes, not one"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        fail "pin $name lies on no die edge"
    }
    if {$side in {south north}} {
        set centre [expr {[$box xMin] + [$box xMax]}]
        set along  [$box getDX]
        set depth  [$box getDY]
    } else {
        set centre [expr {[$box yMin] + [$box yMax]}]
        set along  [$box getDY]
        set depth  [$box getDX]
    }
    dict lappend edge_pins $side [list $centre $name $layer $along $depth]
}
if {![dict size $edge_pins]} {
    fail "$database has no placed signal pin"
}

# Pins per side
set side_rows {}
set pin_count 0
foreach side $sides {
    if {![dict exists $edge_pins $side]} continue
    set pins [lsort -integer -index 0 [dict get $edge_pins $side]]
    dict set edge_pins $side $pins
    set layers {}
    set shapes {}
    set centres {}
    foreach pin $pins {
        lassign $pin centre name layer along depth
        lappend centres $centre
        if {$layer ni $layers} {
            lappend layers $layer
        }
        set shape "[um $along] x [um $depth]"
        if {$shape ni $shapes} {
            lappend shapes $shape
        }
    }
    set gaps {}
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
        lappend gaps [expr {$b - $a}]
    }
    set least [expr {[llength $gaps] ? [um [expr {[tcl::mathfunc::min {*}$gaps] / 2.0}]] : ""}]
    lappend side_rows [list $side [join $layers ", "] [llength $pins] \
        "[um [expr {[lindex $centres 0] / 2.0}]] to [um [expr {[lindex $centres end] / 2.0}]]" \
        $least [join $shapes ", "]]
    incr pin_count [llength $pins]
}

# A run of bits of one bus, one layer, with the bit index stepping by one
# and a constant spacing, is one row. The row names its bits in the order
# they lie along the edge, so every bit's centre follows from the row.
set pin_rows {}
set listed 0
foreach side $sides {
    if {![dict exists $edge_pins $side]} continue
    set pins [dict get $edge_pins $side]
    set count [llength $pins]
    set first 0
    while {$first < $count} {
        lassign [lindex $pins $first] centre name layer
        set last $first
        if {[regexp {^(.+)\[(\d+)\]$} $name - bus index]} {
            set step ""
            set spacing ""
            while {$last + 1 < $count} {
                lassign [lindex $pins [expr {$last + 1}]] next_centre next_name next_layer
                lassign [lindex $pins $last] last_centre last_name
                if {![regexp {^(.+)\[(\d+)\]$} $next_name - next_bus next_index]} break
                regexp {\[(\d+)\]$} $last_name - last_index
                if {$next_bus ne $bus || $next_layer ne $layer} break
                set this_step [expr {$next_index - $last_index}]
                set this_spacing [expr {$next_centre - $last_centre}]
                if {abs($this_step) != 1} break
                if {$step ne "" && ($this_step != $step || $this_spacing != $spacing)} break
                set step $this_step
                set spacing $this_spacing
                incr last
            }
        }
        if {$last == $first} {
            lappend pin_rows [list "``$name``" $side $layer [um [expr {$centre / 2.0}]] "" ""]
        } else {
            lassign [lindex $pins $last] end_centre end_name
            regexp {\[(\d+)\]$} $end_name - end_index
            lappend pin_rows [list "``$bus\[$index:$end_index\]``" $side $layer [um [expr {$centre / 2.0}]] \
                [um [expr {$end_centre / 2.0}]] [um [expr {$spacing / 2.0}]]]
        }
        incr listed [expr {$last - $first + 1}]
        set first [expr {$last + 1}]
    }
}
if {$listed != $pin_count} {
    fail "$listed signal pins listed of $pin_count"
}

# ==========================================================================
# Supply pins and straps
# ==========================================================================

# A group is one net's shapes of one kind on one layer. Its lines are the
# distinct centres across the shapes' direction.
proc supply_row {net layer kind boxes} {
    set wide [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0] > [lindex $boxes 0 3] - [lindex $boxes 0 1]}]
    set centres {}
    set widths {}
    set starts {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {($x1 - $x0 > $y1 - $y0) != $wide} {
            fail "$net has $kind shapes of both directions on $layer"
        }
        if {$wide} {
            lappend centres [expr {($y0 + $y1) / 2.0}]
            lappend widths  [expr {$y1 - $y0}]
            lappend starts  $x0 $x1
        } else {
            lappend centres [expr {($x0 + $x1) / 2.0}]
            lappend widths  [expr {$x1 - $x0}]
            lappend starts  $y0 $y1
        }
    }
    set lines [lsort -real -unique $centres]
    set across [expr {$wide ? "y" : "x"}]
    set along  [expr {$wide ? "x" : "y"}]
    set ends [lsort -integer $starts]
    return [list $net $layer $kind [llength $boxes] [llength $lines] [span $widths] [pitch $lines] \
        "$across [span $lines]" "$along [um [lindex $ends 0]] to [um [lindex $ends end]]"]
}

# pdngen writes the met2 and met3 pads of its met1 to met4 via stacks as
# DRCFILL. They are counted here and left out of the table.
set kinds {STRIPE strap FOLLOWPIN rail}
set supply_rows {}
set pads {}
if {![llength $supply_terms]} {
    fail "$database has no supply pin"
}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $supply_terms] {
    set net [$bterm getNet]
    set name [$net getName]

    set groups [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend groups "[[$box getTechLayer] getName] pin" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict size $groups]} {
        fail "supply pin $name has no shape"
    }
    set pad_count 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set type [$sbox getWireShapeType]
            if {$type eq "DRCFILL"} {
                incr pad_count
                continue
            }
            if {![dict exists $kinds $type]} {
                fail "$name has a special wire of shape type $type, which the table does not list"
            }
            dict lappend groups "[[$sbox getTechLayer] getName] [dict get $kinds $type]" \
                [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    lappend pads "$name $pad_count"
    set layers [lsort -unique -decreasing [lmap key [dict keys $groups] {lindex $key 0}]]
    foreach layer $layers {
        foreach kind {pin strap rail} {
            if {[dict exists $groups "$layer $kind"]} {
                lappend supply_rows [supply_row $name $layer $kind [dict get $groups "$layer $kind"]]
            }
        }
    }
}

# ==========================================================================
# Include file
# ==========================================================================

file mkdir [file dirname $table]
set channel [open $table w]
puts $channel ".. Generated by scripts/pin_table.tcl from $database (sha256 $sum)\n"
puts $channel ".. begin pins by side\n"
write_table $channel "Signal pins by side" {Side Layer Pins "Centres um" "Least pitch um" "Width x depth um"} $side_rows
puts $channel ".. end pins by side\n"
puts $channel ".. begin signal pins\n"
write_table $channel "Signal pins" {Pins Side Layer "Centre um" "Last centre um" "Pitch um"} $pin_rows
puts $channel ".. end signal pins\n"
puts $channel ".. begin supply pins\n"
write_table $channel "Supply pins and straps" \
    {Net Layer Kind Shapes Lines "Width um" "Pitch um" "Centres um" "Extent um"} $supply_rows
puts $channel ".. end supply pins"
close $channel

puts "signal pins       $pin_count in [llength $pin_rows] rows"
foreach row $supply_rows {
    puts [format "%-4s %-5s %-6s %6d shapes %5d lines" {*}[lrange $row 0 4]]
}
puts "via stack pads    [join $pads {, }] (not listed)"
puts "PASS pin-table: $table written from $database"
