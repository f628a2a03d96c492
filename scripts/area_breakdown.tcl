# ==========================================================================
# area_breakdown.tcl : standard-cell area of a database by kind
# ==========================================================================

# Run as: DATABASE=FILE openroad -no_init -no_splash -exit scripts/area_breakdown.tcl

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "FAIL area_breakdown: no database"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Kind of a standard cell, from its master and instance name
proc cell_kind {master instance} {
    switch -regexp -- $master {
        {__(tapvpwrvgnd|fill|decap)_}            { return physical }
        {__diode_}                               { return diode }
        {__(clkbuf|clkdlybuf|clkinv|s?dlclkp)_}  { return clock }
        {__(sdf|sedf|df|edf)}                    { return flop }
        {__(dlygate|dlymetal)}                   { return delay }
    }
    if {[regexp {__(buf|inv)_} $master] && ![string match _* $instance]} {
        return buffer
    }
    return logic
}

set kinds {flop logic buffer delay clock diode physical}
foreach kind $kinds {
    set area($kind)  0.0
    set count($kind) 0
}
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set kind [cell_kind [$master getName] [$inst getName]]
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / $scale}]
    incr count($kind)
}

set total 0.0
puts [format "%-10s %8s %12s" kind cells "area um2"]
foreach kind $kinds {
    puts [format "%-10s %8d %12.0f" $kind $count($kind) $area($kind)]
    if {$kind ne "physical"} {
        set total [expr {$total + $area($kind)}]
    }
}
puts [format "%-10s %8s %12.0f" "standard" "" $total]
