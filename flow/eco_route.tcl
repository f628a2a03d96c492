# ==========================================================================
# eco_route.tcl : hold and transition ECO on the routed base, route stage
# ==========================================================================

# Routes the nets that eco.tcl touched on NAME_repaired.odb, keeping every
# other wire, then fill, views and the report (NAME is ECO_NAME, see
# eco_load.tcl).

source flow/eco_load.tcl
source flow/hold_procs.tcl

set eco_build [expr {[info exists ::env(BUILD_ECO)] ? $::env(BUILD_ECO) : "build/eco"}]
foreach file [list ${eco_name}_repaired.odb ${eco_name}_guides.txt ${eco_name}_before.txt] {
    if {![file exists $eco_build/$file]} {
        fail "no $eco_build/$file from the ECO repair stage"
    }
}
set block [load_eco_database $eco_build/${eco_name}_repaired.odb]
set hold_figures [odb::dbStringProperty_find $block "hold repair $eco_name"]
if {$hold_figures eq "NULL"} {
    fail "${eco_name}_repaired.odb holds no figures of its hold repair"
}

set in [open $eco_build/${eco_name}_before.txt]
while {[gets $in line] >= 0} {
    switch -- [lindex $line 0] {
        before  { set before [lindex $line 1] }
        touched { lassign [lrange $line 1 end] touched_cells touched_nets }
    }
}
close $in
if {![info exists before] || ![info exists touched_cells]} {
    fail "${eco_name}_before.txt: no figures before the ECO or no touched count"
}

# ==========================================================================
# Guides
# ==========================================================================

# Each touched net takes the guides that eco.tcl found for it on a copy with
# no wire; every other net keeps its wire and its guides.
set guides [dict create]
set in [open $eco_build/${eco_name}_guides.txt]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 8} {
        fail "${eco_name}_guides.txt: unparsed line: $line"
    }
    dict lappend guides [lindex $line 0] [lrange $line 1 end]
}
close $in
set tech [[ord::get_db] getTech]
set count 0
dict for {name list} $guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "${eco_name}_guides.txt: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        fail "touched net $name still has a wire"
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach guide $list {
        lassign $guide layer via x1 y1 x2 y2 congested
        set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
        odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
        incr count
    }
}
puts "guides placed: $count on [dict size $guides] touched nets"

# ==========================================================================
# Routing
# ==========================================================================

set route_options [list -via_in_pin_top_layer [lindex $signal_layers end] \
    -output_drc $eco_build/reports/${eco_name}_route_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
set markers [route_and_count $route_options]

# ==========================================================================
# Antennas
# ==========================================================================

# Up to three rounds of diodes, because the route of the touched nets leaves
# antenna nets of its own, and a net on an SRAM pin can need a diode more
# than a round gives it. A round that places none ends the repair.
set eco_antenna_rounds 3
lassign [repair_routed_antennas $block $eco_antenna_rounds $antenna_margin_route $route_options \
    $eco_build/reports/${eco_name}_antenna.rpt $markers] antenna_before antenna_nets diodes_added markers

# ==========================================================================
# Fill
# ==========================================================================

# The conb_1 padding is for legalization only. Fill abuts every cell, as
# in the finish stage, and check_placement would count it against the
# padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

# ==========================================================================
# Views
# ==========================================================================

write_routed_views $block $eco_build

# ==========================================================================
# Report
# ==========================================================================

# Each mode and corner in a session of its own, as sign-off times them. The
# touches are counted by eco_touch.tcl.
set after [read_timing $eco_build/final.odb $eco_build/final $eco_build/reports/${eco_name}_timing]
set report $eco_build/reports/${eco_name}.rpt
set out [open $report w]
puts $out [format "%-14s %10s %10s %10s %10s %8s %8s %8s %8s" "" "setup" "" "hold" "" "hold" "" "slew" ""]
puts $out [format "%-14s %10s %10s %10s %10s %8s %8s %8s %8s" "mode, corner" base eco base eco base eco base eco]
dict for {key figures} $after {
    set old [dict get $before $key]
    puts $out [format "%-14s %10.4f %10.4f %10.4f %10.4f %8d %8d %8d %8d" $key \
        [dict get $old setup] [dict get $figures setup] [dict get $old hold] [dict get $figures hold] \
        [dict get $old hold_endpoints] [dict get $figures hold_endpoints] [dict get $old slews] [dict get $figures slews]]
}
puts $out [format "%-22s %10d" "repaired cells" $touched_cells]
puts $out [format "%-22s %10d" "DRC markers" $markers]
puts $out [format "%-22s %10d" "antenna nets" $antenna_nets]
puts $out "\nRepair stage, before the route"
puts $out [hold_repair_lines [$hold_figures getValue]]
close $out
puts [exec cat $report]

dict for {key figures} $after {
    dict with figures {
        if {$slews > 0} {
            puts "MISS $eco_name: $key, $slews transition violations at $::MAX_TRANSITION ns"
        }
        if {$caps > 0} {
            puts "MISS $eco_name: $key, $caps capacitance violations"
        }
        if {$setup < 0.0} {
            puts [format "MISS $eco_name: %s, setup WNS %.3f ns" $key $setup]
        }
        if {$hold < 0.0} {
            puts [format "MISS $eco_name: %s, hold WNS %.3f ns" $key $hold]
        }
    }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
