# ==========================================================================
# settings.tcl : floorplan, pin and placement settings
# ==========================================================================

# ==========================================================================
# Kit
# ==========================================================================

set sram_master      sky130_sram_2kbyte_1rw1r_32x512_8
set tap_master       sky130_fd_sc_hd__tapvpwrvgnd_1
set site_name        unithd
set row_height       2.72
set site_width       0.46
set signal_layers    {met1 met4}
set clock_layers     {met3 met4}
set supply_layer     met5

# ==========================================================================
# Floorplan
# ==========================================================================

# Standard-cell area of the scan netlist with taps, over the core outside
# the macros.
set utilization      0.45
set aspect_ratio     1.6
set tap_share        0.017
set die_margin       12.0
set top_edge_pitch   6.9
set top_edge_offset  0.8

# Repair buffers may raise the placed utilization by the second figure.
set utilization_tolerance {0.03 0.10}

# ==========================================================================
# Macros
# ==========================================================================

# Rows are listed west to east. Each entry: instance pattern, orientation.
set macro_north {
    *u_grid_ram0*  R0
    *u_grid_ram1*  R0
    *u_grid_ram2*  R0
}
set macro_centre {
    *u_anchor_ram* R0
    *u_sums_ram*   R0
    *u_apri_ram2*  R0
}
set macro_south {
    *u_grid_ram3*  MX
    *u_apri_ram0*  MX
    *u_apri_ram1*  MX
}
set south_row_start  70.0
set south_channel    40.0
set centre_channel   60.0
set min_channel      40.0
set macro_halo       4.0
set soft_channel     80.0

# ==========================================================================
# Pins
# ==========================================================================

# Each entry: edge, port patterns. Edge spans are worked out in pins.tcl
# from the macro rows.
set pin_groups {
    corner  {clk rst_n aclk_phase}
    scan    {test_mode scan_en scan_in* scan_out*}
    west    {fe_*}
    north_east {llr_*}
    south_east {apri_*}
    south   {s_axi_* irq}
}
set pin_layer_west   met3
set pin_layer_east   met3
set pin_layers_south {met2 met4}
set corner_span      60.0

# ==========================================================================
# Scan
# ==========================================================================

set scan_chains      8
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
# First stages of the synchronizers, which must not end a chain.
set sync_first_stage {*u_core_reset.stage1* *u_axi_reset.stage1*}

# ==========================================================================
# Placement
# ==========================================================================

set place_density    0.60
set setup_margin     0.0
