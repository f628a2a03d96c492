# ==========================================================================
# hold_buffers.tcl : hold-repair buffer area against standard-cell area
# ==========================================================================

proc fail {message} {
    puts "FAIL hold-buffers: $message"
    exit 1
}

set database $::env(DATABASE)
set limit    $::env(HOLD_LIMIT_PCT)
if {![file readable $database]} {
    fail "no database $database"
}
if {[catch {read_db $database} message]} {
    fail "can't read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set units [$block getDbUnitsPerMicron]

# ==========================================================================
# Areas
# ==========================================================================

# repair_timing -hold names every buffer it inserts hold<N>. Macros, taps,
# fillers and decaps are left out of the standard-cell area.
set cell_area  0.0
set hold_area  0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match *__decap_* [$master getName]]} continue

    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}
if {$cell_area <= 0.0} {
    fail "no standard cells in $database"
}

# ==========================================================================
# Report
# ==========================================================================

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "database          %s" $database]
puts [format "hold buffers      %10d" $hold_count]
dict for {name count} $hold_masters {
    puts [format "  %-30s %7d" $name $count]
}
puts [format "hold buffer area  %10.1f um2" $hold_area]
puts [format "std cell area     %10.1f um2" $cell_area]
puts [format "share             %10.2f %% (limit under %s %%)" $share $limit]

if {$share >= $limit} {
    fail [format "hold buffers are %.2f %% of the standard-cell area, limit under %s %%" $share $limit]
}
puts [format "PASS hold-buffers: %.2f %% of the standard-cell area" $share]
