.. ===========================================================================
.. integration.rst : teds_demod pins, clocks, power and hand-off views
.. ===========================================================================

=================================
teds_demod: Integration Datasheet
=================================

1. Description
==============

``teds_demod`` is the slot demodulator of the TEDS base-station baseband ASIC.
It is one flat sky130hd block of about 67,000 cells and nine 512x32 SRAMs on
a die of 3,295.9 um by 2,090.1 um, clocked at 12.0 ns. Signals route on met1
to met4, and met5 carries the chip's power straps. Its function is given in
the teds_demod Slot Demodulator Datasheet and its ports, registers and
transfer rules in the teds_demod Interface Datasheet.

Two revisions are delivered with the same outline and pins. The base revision
goes to the engineering-sample shuttle and the ECO revision, which repairs
hold and transition on the routed base, goes to production (section 9).

2. Pins
=======

Each interface sits on the edge that faces its partner. Side pins are on
met3. South pins may use met2 or met4, and in run r08 the pin placer put every
south pin on met2. Pins are kept at least two routing tracks apart.
Positions are in um along the edge from the south-west die corner. The core
spans 12.42 um to 3,283.48 um in x and 19.04 um to 2,078.08 um in y.

The spans that flow/pins.tcl allows on this outline, and the pin centres
that run r08 placed within them, are given in the next table.

.. table:: Pin placement

   ======================================  =====  ==========  ===================  ===================
   Pins                                    Edge   Layer       Allowed span um      Run r08 um
   ======================================  =====  ==========  ===================  ===================
   ``clk``, ``rst_n``, ``aclk_phase``      south  met2, met4  17.4 to 72.4         69.7 to 71.5
   ``s_axi_*``, ``irq``                    south  met2, met4  82.4 to 1,103.7      82.6 to 1,102.9
   ``scan_*``, ``test_mode``               west   met3        39.0 to 415.6        392.0 to 415.1
   ``fe_*``                                west   met3        455.6 to 1,641.5     1,020.3 to 1,070.7
   ``apri_*``                              east   met3        469.0 to 674.0       627.3 to 673.5
   ``llr_*``                               east   met3        684.0 to 919.0       859.9 to 918.3
   ======================================  =====  ==========  ===================  ===================

The AXI span ends 10 um short of the south SRAM row, and the decoder pins lie
in the lower half of the logic band so that their registers stay near the
clock trunk. The exact pin shapes are in the LEF view.

3. Supplies
===========

The block has one supply pair. The cells' ``VPWR`` and ``VPB`` pins and the
SRAMs' ``vccd1`` connect to ``VDD``, and ``VGND``, ``VNB`` and ``vssd1`` to
``VSS``. The supply pins are the met5 straps, which span the core from
12.4 um to 3,283.5 um in x (76 ``VDD`` and 77 ``VSS`` straps in run r08).

The grid layers are listed in the next table.

.. table:: Power grid

   =====  ==========  ========  ========  =========  ========================================
   Layer  Direction   Width um  Pitch um  Offset um  Use
   =====  ==========  ========  ========  =========  ========================================
   met1   horizontal  0.48      2.72      rows       cell rails
   met4   vertical    1.60      54.28     13.57      straps, kept sparse for the routing channels
   met5   horizontal  1.60      27.20     13.60      straps and supply pins, shared with the chip
   =====  ==========  ========  ========  =========  ========================================

The pitch is between straps of one net, and ``VDD`` and ``VSS`` alternate
13.6 um apart on met5. Each SRAM has a grid of its own with a 2 um halo. The
met5 straps pass over it and connect by met4 to met5 vias to the vertical
met4 sides of its ``vccd1`` and ``vssd1`` rings. The chip's met5 straps
continue the block's and must land on the met5 pins of the LEF view.

4. Clocks
=========

``clk`` enters on the south edge at the south-west corner, beside the chip's
clock divider. The AXI clock has no pin. It is generated inside by the clock
gate ``u_aclk_gate``, whose enable is ``aclk_phase`` from the chip's divider,
registered once on ``clk``. The clocks are listed in the next table.

.. table:: Clocks

   ========  =========================================  ============  ============================
   Clock     Source                                     Period func   Period shift
   ========  =========================================  ============  ============================
   ``clk``   port ``clk``                               12.0 ns       50.0 ns
   ``aclk``  ``u_aclk_gate.u_cell/GCLK``, edges 1 2 5   24.0 ns       not defined, the gate is open
   ========  =========================================  ============  ============================

``aclk`` shares the ``clk`` tree, so the AXI side is timed against ``clk``
with no synchronizer. The constraints drive ``clk`` from a ``clkbuf_8``.

The front end and the decoder balance their port registers against the
block's insertion delay. The next table gives the routed figures of run r14,
with extracted parasitics (the kit's maximum RC rules at ss, minimum at ff,
nominal at tt), over every register and SRAM clock pin in func mode
(``make check-clock-tree-final``). The SRAM clock pins rest on a
typical-only timing view, so figures that include them are estimates. The
ECO revision of r14 (run r14f) moves the latest pin 3 ps earlier at
ss (3.452 ns, skew 0.569 ns).

.. table:: Clock tree, run r14 routed

   ======  ===========  ===========  ========  ================
   Corner  Earliest ns  Latest ns    Skew ns   Port registers
                                               from mean ns
   ======  ===========  ===========  ========  ================
   ss      2.882        3.455        0.573     0.263
   ff      1.041        1.272        0.230     0.136
   tt      1.616        1.954        0.338     0.193
   ======  ===========  ===========  ========  ================

The limits are 3.5 ns of insertion delay and 0.6 ns of skew at ss, and 0.5 ns
for the port registers about their mean at every corner. The register
clock-pin slew at tt is 141 ps against a limit of 150 ps in run r14 (the
sign-off command reads 141.4 ps), after the route repair stage split the
two copies of the pipeline clock gate that gave 178 ps in run r12a.

5. Port Budgets
===============

Port budgets are input and output delays from the mean clock arrival at the
port registers. They are specified per port in the Interface Datasheet,
section 1, and summarized by interface in the next table. Every minimum delay
is 0.0 ns.

.. table:: Port budgets

   ======================================  =====  ========  ===================
   Ports                                   Mode   Clock     Input / output ns
   ======================================  =====  ========  ===================
   ``fe_*``                                both   ``clk``   4.8 / 4.8
   ``llr_*``, ``apri_*``                   both   ``clk``   4.2 / 4.2
   ``s_axi_*``, ``irq``                    func   ``aclk``  12.0 / 12.0
   ``s_axi_*``, ``irq``                    shift  ``clk``   12.0 / 12.0
   ``aclk_phase``                          both   ``clk``   6.0 / --
   ``scan_*``                              func   ``clk``   6.0 / 6.0
   ``scan_*``                              shift  ``clk``   20.0 / 20.0
   ======================================  =====  ========  ===================

``rst_n`` is asynchronous. It must reach its synchronizer within 6.0 ns of
the port in func and 20.0 ns in shift, and it has no hold check. Inputs other
than ``clk`` are driven by a ``buf_2`` and outputs see 10 fF. In the SDC views
each budget names, with ``-reference_pin``, the clock pin of the register
whose arrival is nearest the mean.

6. Resets and Modes
===================

The block comes out of reset in this order (Interface Datasheet, section 2,
and Slot Demodulator Datasheet, sections 4.4 and 6):

#. ``clk`` runs and the chip's divider drives ``aclk_phase``. ``aclk`` runs
   while ``rst_n`` is held, since the register on ``aclk_phase`` has no
   reset.
#. ``rst_n`` is held low for at least 4 ``clk`` cycles and ``s_axi_aresetn``
   for at least 4 ``aclk`` cycles. They may be held together or apart.
#. ``rst_n`` is released at any time. ``s_axi_aresetn`` is released on an
   ``aclk`` edge within the AXI input budget.
#. ``llr_abort`` is high from the core reset until ``apri_abort_ack`` is
   sampled high after it ends. The decoder must assert ``apri_abort_ack``
   after every core reset, the first one included.
#. ``fe_ready`` rises once both domains are out of reset and ``llr_abort`` is
   low. Software then writes ``CARRIER_CFG0`` to ``CARRIER_CFG3`` and
   ``CARRIER_EN``.

The two modes are set by ``test_mode`` and ``scan_en``, as the next table
shows.

.. table:: Modes

   =====  =============  ===========  =======  ================================================
   Mode   ``test_mode``  ``scan_en``  ``clk``  Behaviour
   =====  =============  ===========  =======  ================================================
   func   0              0            12.0 ns  resets synchronized, clock gates in use
   shift  1              1            50.0 ns  eight chains ``scan_in[i]`` to ``scan_out[i]``,
                                               synchronizers bypassed, every clock gate open
   =====  =============  ===========  =======  ================================================

``rst_n`` must be held steady through a shift. The flops hold shifted data
after a shift, so functional operation starts again from the reset sequence
above.

7. Power
========

Static IR drop is judged against 3% per rail with each SRAM counted at 4 mW.
The figure is the allowance set by the Slot Demodulator Datasheet, section
9.5, and held in the sign-off limits (signoff/teds_demod.limits.toml). It is
not computed from the macro's own view. No IR-drop figure exists yet.

The SRAM has a typical-only timing view (TT, 1.8 V, 25 C). The flow reads a
copy of it at both corners with a 10% derate, so every figure that rests on
it is an estimate. This includes the SRAM read paths in both Liberty views.

8. Hand-off Views
=================

``make views`` writes the base revision's views into build/flow/views/ and
``make eco-views`` writes the ECO revision's into build/eco/views/. Both run
flow/views.tcl, which takes the build folder and the revision's hold
uncertainty and transition cap from environment variables. They build their
revision's database and GDS first, unless ``VIEW_FLOW=`` is given. The
single views are ``view-gds``, ``view-lef``, ``view-lib``, ``view-netlist``,
``view-spef`` and ``view-sdc``. The files are listed in the next table.

.. table:: Views

   ===========================  =============================================  ========================================
   File                         View                                           Written by
   ===========================  =============================================  ========================================
   ``teds_demod.gds``           layout with the kit's cell layouts             ``gds`` or ``eco-gds``, copied
   ``teds_demod.lef``           abstract, obstructions on the used layers      ``write_abstract_lef``
   ``teds_demod_ss.lib``        timing model at ss, 1.60 V, 100 C, func mode   ``write_timing_model``, own session
   ``teds_demod_ff.lib``        timing model at ff, 1.95 V, -40 C, func mode   ``write_timing_model``, own session
   ``teds_demod.v``             netlist without physical-only cells            final or ECO stage, copied
   ``teds_demod_ss.spef``       extracted parasitics for ss                    final or ECO stage, copied
   ``teds_demod_ff.spef``       extracted parasitics for ff                    final or ECO stage, copied
   ``teds_demod_func.sdc``      constraints of func mode                       ``write_sdc``, own session
   ``teds_demod_shift.sdc``     constraints of shift mode                      ``write_sdc``, own session
   ===========================  =============================================  ========================================

Each Liberty corner is written in an OpenROAD session that loads only that
corner. With both loaded, the fast model would take the slow corner's
clock-to-output and hide hold misses at the top level. The models hold the
block's clock insertion delay in their arcs. They are written from the func
SDC view less its driving cell on ``clk``, with an ideal edge at the clock
port, because the driving cell would otherwise be counted into every arc.
There is no model of shift mode, which is timed with the netlist, the SPEF
and the SDC.

The platform has one set of extraction rules, so both SPEF files hold the same
parasitics. They are named by corner to pair with the Liberty views.

Each SDC view is written by OpenSTA's ``write_sdc`` after the clock tree, from
a session that read the mode's SDC with both corners loaded, as the flow's
stages do. It is plain SDC with propagated clocks and no Tcl variables,
conditionals or sourced files. The SRAM derate names the macro in any
library (``*/sky130_sram_2kbyte_1rw1r_32x512_8``), so the file reads with
the integrator's SRAM views.

Both targets end with a check that every file exists and is not empty, and
that neither SDC holds a ``$`` or a ``source``, ``if`` or ``info exists``
command outside brace-quoted object names. ``make check-views`` runs the check
alone.

No routed database of either revision exists yet, so no view has been
delivered. The targets were tried on copies of run r08's databases after the
clock tree and after global routing, with parasitics estimated from
placement.

9. Revisions
============

The revisions differ in their hold and transition limits, as the next table
shows.

.. table:: Revisions

   ========  ==========================  ================  ===========  ==========  ============================
   Revision  Use                         Views             Hold         Max         Sign-off configuration
                                                           uncertainty  transition
   ========  ==========================  ================  ===========  ==========  ============================
   Base      engineering-sample shuttle  build/flow/views  40 ps        1.5 ns      signoff/teds_demod.toml
   ECO       production                  build/eco/views   60 ps        1.0 ns      signoff/teds_demod_eco.toml
   ========  ==========================  ================  ===========  ==========  ============================

The ECO revision is made on the base's routed database in two stages:
flow/eco.tcl repairs transition and hold and writes the repaired database
with the touched nets unrouted, and flow/eco_route.tcl routes those nets
with every other wire kept, then places fill and writes the views. The
ECO revision runs the two stages twice, the second round on the first
round's extracted wires. The base's final views come from the same two stages run with the base's own
limits on the finished base (its closing ECO). The ECO revision's
netlist, placement and clock-tree structure are frozen. Clock buffers may be
resized, and at most 2% of the instances may be added, resized or moved a
few sites (``make eco-touch`` lists them). Ports, pins and outline are kept,
so both revisions have the same LEF footprint and pin positions, and the
chip can take either. The logic is unchanged, and the ECO sign-off
configuration checks it for equivalence against the base's synthesized
netlist. The ECO's SDC and Liberty views are written with its own hold
uncertainty and transition cap.
