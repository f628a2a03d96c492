# ==========================================================================
# floorplan_bad.tcl : placed database spoiled for the floorplan check
# ==========================================================================

# Three faults, each of which the check must report: a turned SRAM, a
# front-end pin on the decoder's edge and a scan chain cut open.

foreach inst [$block getInsts] {
    if {[string match *u_grid_ram1* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
place_pin -pin_name fe_valid -layer met3 -force_to_die_boundary \
    -location [list [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units / 2}]]

set first [lindex [[[$block findBTerm scan_in\[3\]] getNet] getITerms] 0]
$first disconnect
