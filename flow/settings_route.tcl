# ==========================================================================
# settings_route.tcl : clock tree, routing and finishing settings
# ==========================================================================

# ==========================================================================
# Clock tree
# ==========================================================================

# Trunk and tap buffers. buf_16 is faster than clkbuf_16 into the trunk's
# load at ss. A stage's delay is mostly the buffer's own, so stages are
# 1.5 mm long, and shorter ones would add more delay than they save.
set trunk_buffer     sky130_fd_sc_hd__buf_16
set trunk_spacing    1500.0
# Branch buffers beside each trunk stage drive the stage's taps, at most
# branch_fanout each, so that neither the trunk net nor a branch net takes
# a slow edge at ss.
set branch_buffer    sky130_fd_sc_hd__buf_16
set branch_fanout    8
set tap_pitch        300.0
set tap_fanout       256
# Leaves and gate copies are sized for the 150 ps clock-pin slew limit at
# the typical corner, which clkbuf_8 leaves of a full cluster and copies of
# the 4x gate with 16 registers miss.
set leaf_buffer      sky130_fd_sc_hd__clkbuf_16
set cluster_size     32
set cluster_diameter 150.0
set gate_fanout      8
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
# A delay cell is taken only where it keeps the tap this far below the
# latest free tap, for the drift that legalization and repair add after
# the levelling (about 40 ps at the tree stage of the gated netlist).
set pad_guard        0.04
# Hold repair aims at 0.04 + 0.03 ns, beyond the ECO revision's 60 ps of
# hold uncertainty.
set hold_margin      0.03

# Track reductions for global routing, which leave the detailed router room
# at pins and vias on the lower layers. The vertical layers keep most of
# their tracks: a macro's top edge leaves one or two in the row of cells
# above it, and a larger cut on met2 takes those, which leaves overflow at
# the data pins of the centre pair and the south row.
set route_adjustment {met1 0.45 met2 0.15 met3 0.10 met4 0.00}
# Overflow at macro pin edges passed on to the detailed router
set pin_overflow_limit 60
# Detailed-route passes at most (the router stops when clean), antenna
# repair iterations after global routing (with antenna_margin percent of
# the limit held back) and rounds on the routed wires in the route repair
# stage (with antenna_margin_route).
set route_iterations 30
set antenna_iterations 5
set antenna_rounds   1
set antenna_margin_route 0
set repair_passes    10
# Setup repair after global routing aims 0.1 ns past zero, with the last
# gasp moves. With no margin and fewer passes it stops well short of zero.
set route_setup_margin 0.1
set diode_cell       sky130_fd_sc_hd__diode_2
set antenna_margin   30
set fill_cells       {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells      {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}

# The kit's rules as sign-off reads them: maximum RC at ss, minimum at ff.
set extraction_rules {
    ss  /opt/pdk/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    ff  /opt/pdk/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
}

# Limits of the clock tree check, in ns.
set clock_latency_limit 3.5
set clock_skew_limit    0.6
# Register clock-pin slew at the typical corner, and the registers on port
# paths about their mean arrival at every corner (the block has macros).
set clock_pin_slew_limit 0.150
set port_arrival_limit   0.5
