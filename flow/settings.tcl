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
set utilization      0.34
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
set east_margin      120.0
set min_channel      40.0
set macro_halo       4.0
set soft_channel     80.0

# ==========================================================================
# Pins
# ==========================================================================

# Side pins run on the horizontal layer, south pins alternate between the
# two vertical ones.
set pin_layers_side  met3
set pin_layers_south {met2 met4}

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

# ==========================================================================
# Clock tree and routing
# ==========================================================================

set trunk_buffer     sky130_fd_sc_hd__clkbuf_16
# A trunk stage costs at least 0.4 ns at ss, so a few long stages reach
# the east end sooner than many short ones.
set trunk_spacing    1500.0
set tap_pitch        300.0
set tap_fanout       512
set leaf_buffer      sky130_fd_sc_hd__clkbuf_8
set cluster_size     32
set cluster_diameter 150.0
set gate_fanout      16
set gate_reach       400.0

# Delay cells that bring early taps into the skew window, longest first,
# each with its delay at ss into a tap buffer. The timer refines these.
set clock_pad_cells  {
    sky130_fd_sc_hd__clkdlybuf4s50_1  0.82
    sky130_fd_sc_hd__clkdlybuf4s25_1  0.50
    sky130_fd_sc_hd__clkdlybuf4s15_1  0.37
    sky130_fd_sc_hd__clkbuf_1         0.19
    sky130_fd_sc_hd__clkbuf_2         0.14
    sky130_fd_sc_hd__clkbuf_4         0.10
}
set tap_tolerance    0.05
set skew_window      0.35
set hold_margin      0.03

# Small reductions, so that the guides keep to the channels. With 0.45, 0.35,
# 0.10 and 0.10 the router laid about 18,000 units of overflow across the
# macros, where the detailed router has no track at all.
set route_adjustment {met1 0.20 met2 0.15 met3 0.00 met4 0.00}
# Detailed-route passes, and rounds of antenna repair after it. On the
# congested layout of run r07 each pass took about 15 minutes.
set route_iterations 3
set antenna_rounds   0
set repair_passes    4
set diode_cell       sky130_fd_sc_hd__diode_2
set antenna_margin   30
set fill_cells       {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells      {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}

# The platform has one set of extraction rules, used for both corners.
set extraction_rules {
    ss  /opt/orfs/flow/platforms/sky130hd/rcx_patterns.rules
    ff  /opt/orfs/flow/platforms/sky130hd/rcx_patterns.rules
}

# Limits of the clock tree check, in ns.
set clock_latency_limit 3.5
set clock_skew_limit    0.6
