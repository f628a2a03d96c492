# ==========================================================================
# clock_tree_bad.tcl : clock tree spoiled for the clock tree check
# ==========================================================================

# One register gets its clock through six added delay cells, which puts it
# several nanoseconds behind every other sink.

set victim ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfxtp_1"} {
        set victim [$inst getName]
        break
    }
}
for {set index 0} {$index < 6} {incr index} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins [get_pins $victim/CLK] \
        -buffer_name clock_damage_$index -net_name clock_damage_$index
}
puts "damage: six delay cells in front of $victim/CLK"
