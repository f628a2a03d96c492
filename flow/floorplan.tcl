# ==========================================================================
# floorplan.tcl : scan flops, die and core from the netlist
# ==========================================================================

source flow/load.tcl

read_views
read_verilog $build/1_synth.v
link_design teds_demod
read_constraints
check_constraints

# ==========================================================================
# Scan flops
# ==========================================================================

# Every flop becomes its scan twin here, before the die is sized, so that
# the utilization counts the scan netlist.
scan_replace

set block [ord::get_db_block]
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *dlclkp* [$master getName]]} continue
    if {[$master isSequential] && ![string match sky130_fd_sc_hd__s*df* [$master getName]]} {
        lappend plain_flops "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops without scan, e.g. [lrange $plain_flops 0 4]"
}

# ==========================================================================
# Size
# ==========================================================================

set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        set macro_width  [microns [$master getWidth]]
        set macro_height [microns [$master getHeight]]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macro_count != 9} {
    fail "expected 9 SRAMs, found $macro_count"
}

# All instance area over the core: cells + macros + taps = u x core, with
# the taps a share of the core outside the macros.
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]

# Rows start on a multiple of the row height from the die origin. The first
# row and the row count are chosen so that a macro flush with the south core
# edge and one flush with the north edge both have their top edge near the
# routing offset above a multiple of the pitch.
proc top_error {top} {
    set rest [expr {fmod($top - $::top_edge_offset + 1000 * $::top_edge_pitch, $::top_edge_pitch)}]
    return [expr {min($rest, $::top_edge_pitch - $rest)}]
}

set rows [expr {round($core_height / $row_height)}]
set first_row [expr {int(ceil($die_margin / $row_height))}]
set best_error 1e9
for {set k $first_row} {$k < $first_row + 6} {incr k} {
    for {set n [expr {$rows - 4}]} {$n <= $rows + 4} {incr n} {
        set south [expr {$k * $row_height}]
        set north [expr {($k + $n) * $row_height}]
        set error [expr {max([top_error [expr {$south + $macro_height}]], [top_error $north])}]
        if {$error < $best_error - 1e-6} {
            set best_error $error
            set best_rows $n
            set core_south $south
        }
    }
}
set core_height [expr {$best_rows * $row_height}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]
set core_west   [expr {$site_width * ceil($die_margin / $site_width)}]
set core_north  [expr {$core_south + $core_height}]
set core_east   [expr {$core_west + $core_width}]
set die_width   [expr {$core_east + $core_west}]
set die_height  [expr {$core_north + $die_margin}]

# The rows must fit with their gaps: the north row from its start, the
# south row with an open span west of it for the AXI pins, and the band
# between them with channels around the centre pair.
set north_row [expr {$north_row_start + [llength $macro_north] / 2 * ($macro_width + $row_gap)}]
if {$north_row > $core_width} {
    fail "core width [format %.1f $core_width] um is too narrow for the north row ([format %.1f $north_row] um)"
}
set south_row [expr {[llength $macro_south] / 2 * ($macro_width + $row_gap) - $row_gap}]
if {$core_width - $south_row < $south_span_min} {
    fail "core width [format %.1f $core_width] um leaves under $south_span_min um west of the south row"
}
if {3 * $macro_height + 2 * $min_channel > $core_height} {
    fail "core height [format %.1f $core_height] um is too low for the band and its centre pair"
}

puts [format "cell area      %10.1f um2 (scan netlist)" $cell_area]
puts [format "macro area     %10.1f um2" $macro_area]
puts [format "core           %8.2f x %8.2f um, %d rows" $core_width $core_height $best_rows]
puts [format "top edge error %8.2f um" $best_error]
puts [format "die            %8.2f x %8.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height * 1e-6}]]
puts [format "utilization    %8.4f (cells, macros and estimated taps over the core)" \
    [expr {($cell_area + $macro_area + $tap_share * ($core_width * $core_height - $macro_area)) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_west $core_south $core_east $core_north]
source $platform/make_tracks.tcl

save_stage 2_1_floorplan
