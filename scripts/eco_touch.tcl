# ==========================================================================
# eco_touch.tcl : cells the ECO added, resized or moved
# ==========================================================================

# Run from the root: BASE_DATABASE=FILE ECO_DATABASE=FILE TOUCH_LIST=FILE
# ECO_MOVE_SITES=N ECO_MOVE_ROWS=N openroad -exit scripts/eco_touch.tcl
# (flow/eco.mk sets the bound). CHECK_DAMAGE may name a script that spoils
# the ECO database first (a test case).

proc fail {message} {
    puts "FAIL eco_touch: $message"
    exit 1
}

foreach name {BASE_DATABASE ECO_DATABASE TOUCH_LIST ECO_MOVE_SITES ECO_MOVE_ROWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set base_database $::env(BASE_DATABASE)
set eco_database  $::env(ECO_DATABASE)
set touch_list    $::env(TOUCH_LIST)
set limit         [expr {[info exists ::env(TOUCH_LIMIT_PCT)] ? $::env(TOUCH_LIMIT_PCT) : 2}]
set bound_sites   $::env(ECO_MOVE_SITES)
set bound_rows    $::env(ECO_MOVE_ROWS)
foreach value [list $limit $bound_sites $bound_rows] {
    if {![string is double -strict $value] || $value < 0} {
        fail "limit $value is not a number"
    }
}

foreach database [list $base_database $eco_database] {
    if {![file readable $database]} {
        fail "no database $database"
    }
}
if {[catch {read_db $eco_database} message]} {
    fail "can't read $eco_database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$eco_database holds no block"
}

# The base is read into a database of its own, beside the session's.
set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db $base_database} message]} {
    fail "can't read $base_database: $message"
}
if {[$base_db getChip] eq "NULL"} {
    fail "$base_database holds no block"
}
set base_block [[$base_db getChip] getBlock]

if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

# ==========================================================================
# Cells
# ==========================================================================

# Taps, fill and decaps are counted on neither side, since the ECO places
# its fill and decaps afresh.
proc counted {inst} {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return 0
    }
    return [expr {![string match *__decap_* [$master getName]]}]
}

set base_cells [dict create]
foreach inst [$base_block getInsts] {
    if {[counted $inst]} {
        dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
set base_count [dict size $base_cells]
if {!$base_count} {
    fail "no cells in $base_database"
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# ==========================================================================
# Touches
# ==========================================================================

# A resized or moved cell stays within the bound, in its base orientation,
# or in its mirror about x in a row of the other orientation.
set touches {}
set counts [dict create added 0 resized 0 moved 0 removed 0]
set beyond {}
set largest_sites 0
set largest_rows 0
foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    if {![dict exists $base_cells $name]} {
        lappend touches [list $name added - $master - -]
        dict incr counts added
        continue
    }
    lassign [dict get $base_cells $name] base_master base_x base_y base_orient
    dict unset base_cells $name

    set sites [expr {($x - $base_x) / $site_width}]
    set rows  [expr {($y - $base_y) / $row_height}]
    set moved [expr {$sites != 0 || $rows != 0 || $orient ne $base_orient}]
    if {$master ne $base_master} {
        lappend touches [list $name [expr {$moved ? "resized,moved" : "resized"}] $base_master $master $sites $rows]
        dict incr counts resized
    } elseif {$moved} {
        lappend touches [list $name moved $base_master $master $sites $rows]
        dict incr counts moved
    } else {
        continue
    }

    set expected $base_orient
    if {[dict exists $row_orients $y] && [dict exists $row_orients $base_y]
        && [dict get $row_orients $y] ne [dict get $row_orients $base_y]} {
        set expected [expr {[dict exists {R0 MX MX R0 MY R180 R180 MY} $base_orient] ?
            [dict get {R0 MX MX R0 MY R180 R180 MY} $base_orient] : $base_orient}]
    }
    set sites [expr {abs($sites)}]
    set rows  [expr {abs($rows)}]
    set largest_sites [expr {max($largest_sites, $sites)}]
    set largest_rows  [expr {max($largest_rows, $rows)}]
    if {$sites > $bound_sites || $rows > $bound_rows || $orient ne $expected} {
        set excess [expr {max(double($sites) / max($bound_sites, 1), double($rows) / max($bound_rows, 1))}]
        lappend beyond [list $excess $name $sites $rows $orient $expected]
    }
}

# Cells left in the base record were removed, which a frozen netlist does
# not allow. They count as touches and are listed.
set removed [lsort [dict keys $base_cells]]
dict for {name record} $base_cells {
    lappend touches [list $name removed [lindex $record 0] - - -]
    dict incr counts removed
}

# ==========================================================================
# Report
# ==========================================================================

file mkdir [file dirname $touch_list]
set out [open $touch_list w]
puts $out [format "%-60s %-14s %-34s %-34s %6s %5s" instance change before after sites rows]
foreach touch [lsort -index 0 $touches] {
    puts $out [format "%-60s %-14s %-34s %-34s %6s %5s" {*}$touch]
}
close $out

set touched [llength $touches]
set share [expr {100.0 * $touched / $base_count}]
puts [format "base database     %s" $base_database]
puts [format "ECO database      %s" $eco_database]
puts [format "base cells        %8d" $base_count]
dict for {kind count} $counts {
    puts [format "%-17s %8d" $kind $count]
}
puts [format "touched           %8d  %.2f %% (limit %s %%)" $touched $share $limit]
puts [format "largest move      %8d sites, %d rows (bound %s sites, %s rows)" \
    $largest_sites $largest_rows $bound_sites $bound_rows]
puts "list              $touch_list"

# ==========================================================================
# Verdict
# ==========================================================================

set failures {}
if {$share > $limit} {
    lappend failures [format "%d of %d base cells touched (%.2f %%), limit %s %%" $touched $base_count $share $limit]
}
if {[llength $removed]} {
    lappend failures [format "%d base cells removed, which the frozen netlist does not allow: %s" \
        [llength $removed] [join [lrange $removed 0 4] ", "][expr {[llength $removed] > 5 ? ", ..." : ""}]]
}
if {[llength $beyond]} {
    lassign [lindex [lsort -real -decreasing -index 0 $beyond] 0] excess name sites rows orient expected
    set worst [format "%s at %d sites and %d rows" $name $sites $rows]
    if {$orient ne $expected} {
        append worst " in $orient for $expected"
    }
    lappend failures [format "%d resized or moved cells beyond the bound of %s sites and %s rows, worst %s" \
        [llength $beyond] $bound_sites $bound_rows $worst]
}
foreach message $failures {
    puts "FAIL eco_touch: $message"
}
if {[llength $failures]} {
    exit 1
}
puts [format "PASS eco_touch: %d of %d base cells touched (%.2f %%, limit %s %%), largest move %d sites and %d rows (bound %s sites, %s rows)" \
    $touched $base_count $share $limit $largest_sites $largest_rows $bound_sites $bound_rows]
