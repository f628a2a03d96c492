# ==========================================================================
# eco_touch_bad_move.tcl : one ECO cell moved 12 sites along its row
# ==========================================================================

# The first logic cell still at its base place moves 12 sites towards the
# middle of its row, in memory only.

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set distance 12

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *__decap_* [$master getName]]} continue
    set base_inst [$base_block findInst [$inst getName]]
    if {$base_inst eq "NULL" || [$base_inst getLocation] ne [$inst getLocation]} continue
    lassign [$inst getLocation] x y
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y != [$box yMin] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set step [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? $distance : -$distance}]
        $inst setLocation [expr {$x + $step * $site_width}] $y
        puts "damage: [$inst getName] moved $step sites in memory"
        return
    }
}
puts "damage: no cell to move"
