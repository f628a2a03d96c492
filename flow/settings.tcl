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

# Starting utilization is the floorplan tool's figure: the area of every
# instance at the start of placement (scan netlist, taps and macros) over
# the core area. The taps follow the free area, so their share is counted on
# the core being sized: one tap for every 28 um of row outside the macros.
set utilization      0.45
set aspect_ratio     1.6
set tap_share        0.0164
set die_margin       12.0
set top_edge_pitch   6.9
set top_edge_offset  0.8

# The figure at global placement, before any repair buffer, may stand this
# far below or above the target.
set utilization_tolerance {0.01 0.01}

# ==========================================================================
# Macros
# ==========================================================================

# Rows are listed west to east. Each entry: instance pattern, orientation.
# The north row starts at north_row_start from the west core edge, the
# south row ends at the east core edge, and the centre pair stands in the
# middle of the band between the rows (Architecture Plan, section 7).
set macro_north {
    *u_grid_ram0*  R0
    *u_grid_ram1*  R0
    *u_grid_ram2*  R0
    *u_grid_ram3*  R0
}
set macro_centre {
    *u_anchor_ram* R0
    *u_sums_ram*   R0
}
set macro_south {
    *u_apri_ram0*  MX
    *u_apri_ram1*  MX
    *u_apri_ram2*  MX
}
set north_row_start  60.0
set row_gap          60.0
set centre_channel   80.0
set min_channel      60.0
set macro_halo       4.0
# Rows are cut one global-routing cell (6.9 um) above and below a macro. A
# macro's top edge lies 0.8 um into such a cell, which leaves the cell
# almost no vertical track, and cell pins placed in it overflow there.
set macro_halo_y     6.9
# Channels narrower than this between side-by-side macros get a soft
# blockage, so that the placer leaves them to routing and repair buffers.
set soft_channel     80.0
# Open column between the north row's east RAM and the closed strip.
set strip_margin     20.0
# Least open span of the south edge west of the south row, for the AXI pins.
set south_span_min   1000.0
# The band between the centre pair and the north row is closed to the
# placer, this far clear of both macro faces.
set centre_north_margin 60.0

# ==========================================================================
# Pins
# ==========================================================================

# Side pins run on the horizontal layer, south pins alternate between the
# two vertical ones.
set pin_layers_side  met3
set pin_layers_south {met2 met4}

# Pin ranges in um. Clock, reset and the AXI phase enter at the south-west
# corner; the AXI pins and irq take the south span east of them up to the
# south row. The decoder pins sit in the lower half of the band on the
# east edge, above the south row: a-priori below, LLR above.
set corner_pins_span {5.0 60.0}
set decoder_span     {450.0 900.0}
set decoder_split    660.0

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

# Well above the 10% average, so that the logic stays compact beside the
# macros it serves and the open area is left to routing and repair.
set place_density    0.55
set setup_margin     0.0
# Slew repair aims at the 1.5 ns limit less 34% (0.99 ns), within the ECO
# revision's 1.0 ns cap.
set slew_margin      34

# ==========================================================================
# Clock tree and routing
# ==========================================================================

# Kept apart, so that a change there reruns the flow from the clock tree on.
source flow/settings_route.tcl
