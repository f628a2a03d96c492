# ==========================================================================
# resize.tcl : port buffers, electrical repair and setup sizing
# ==========================================================================

source flow/load.tcl
load_stage 3_1_place_global

# The functional SDC holds the test controls constant, and repair skips
# constant nets. Freed here, scan_en and test_mode get their buffer trees,
# and the shift paths are repaired with the functional ones.
unset_case_analysis [get_ports {test_mode scan_en}]

estimate_parasitics -placement

# ==========================================================================
# Port buffers
# ==========================================================================

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports leaves out inputs under case analysis, so the two test
# controls get their buffers here, at their pins.
set block [ord::get_db_block]
foreach port {test_mode scan_en} {
    set bterm [$block findBTerm $port]
    set location [$bterm getFirstPinLocation]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $port] \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ==========================================================================
# Repair
# ==========================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

save_stage 3_2_resize
