.. ===========================================================================
.. integration.rst : teds_demod pins, clocks, power and hand-off views
.. ===========================================================================

=================================
teds_demod: Integration Datasheet
=================================

1. Description
==============

``teds_demod`` is the slot demodulator of the TEDS base-station baseband ASIC.
It is one flat sky130hd block of 51,701 cells after synthesis (run r31) and
nine 512x32 SRAMs on a die of 3,273.8 um by 2,054.7 um, clocked at 12.0 ns. Signals route on met1
to met4, and met5 carries the chip's power straps. Its function is given in
the teds_demod Slot Demodulator Datasheet and its ports, registers and
transfer rules in the teds_demod Interface Datasheet.

Two revisions are delivered with the same outline and pins. The base
revision goes to the engineering-sample shuttle and the ECO revision, which
repairs hold and transition on the routed base, goes to production
(section 9). Their databases and views are described in section 8. This
datasheet gives the databases of run r31, ``make signoff`` of the current
RTL from an empty build folder, whose two revisions pass sign-off with the
release bars. The signed databases of release 1.1 are described in this
datasheet as of commit c4d26b3.

2. Pins
=======

Each interface sits on the edge that faces its partner. Side pins are on
met3. South pins may use met2 or met4, and the pin placer put every south pin
on met2. Pins are kept at least two routing tracks apart. Positions are pin
centres in um along the edge from the south-west die corner, that is x on the
south edge and y on the side edges. The core spans 12.42 um to 3,261.40 um in
x and 19.04 um to 2,042.72 um in y.

flow/pins.tcl derives the span of each interface from the core and the SRAM
rows. The spans on the outline of run r31 are given in the next table.

.. table:: Pin spans

   ======================================  =====  ==========  ===================
   Pins                                    Edge   Layers      Allowed span um
   ======================================  =====  ==========  ===================
   ``clk``, ``rst_n``, ``aclk_phase``      south  met2, met4  17.42 to 72.42
   ``s_axi_*``, ``irq``                    south  met2, met4  82.42 to 1,081.58
   ``scan_*``, ``test_mode``               west   met3        39.04 to 415.58
   ``fe_*``                                west   met3        455.58 to 1,606.18
   ``apri_*``                              east   met3        469.04 to 674.04
   ``llr_*``                               east   met3        684.04 to 919.04
   ======================================  =====  ==========  ===================

The AXI span ends 10 um short of the south SRAM row, and the decoder pins lie
in the lower half of the logic band so that their registers stay near the
clock trunk.

The placed pins are read from the base revision's final database (run r31)
by scripts/pin_table.tcl, which writes the tables below. The next table
gives the pins of each side with the size of their shapes.

.. include:: integration_pins.inc
   :start-after: .. begin pins by side
   :end-before: .. end pins by side

The placer does not keep the bits of a bus in index order. A row of the next
table therefore stands for a run of bits whose index steps by one at a
constant pitch, and it names them in their order from the south or west end
of the edge. For example, ``s_axi_araddr[0:1]`` has bit 0 at 82.57 um and
bit 1 at 83.49 um. Every other pin has a row of its own. The next table lists
every signal pin.

.. include:: integration_pins.inc
   :start-after: .. begin signal pins
   :end-before: .. end signal pins

The AXI inputs that the block does not read (``s_axi_araddr[0:1]``,
``s_axi_awaddr[0:1]``, ``s_axi_wdata[21:31]`` and ``s_axi_wstrb[3]``) sit
together at the west end of the AXI span. The ECO revision's final database
(run r31) gives the same tables. The exact pin shapes are in the LEF view.

3. Supplies
===========

The block has one supply pair. The cells' ``VPWR`` and ``VPB`` pins and the
SRAMs' ``vccd1`` connect to ``VDD``, and ``VGND``, ``VNB`` and ``vssd1`` to
``VSS``.

flow/pdn.tcl builds the grid from met1 rails along the cell rows, vertical
met4 straps and horizontal met5 straps. The met1 rails reach the met4 straps
through via stacks, and the met4 straps reach met5 through vias. The met4
straps are kept sparse because they take tracks from the routing channels.
Each SRAM has a grid of its own with a 2 um halo. The met5 straps pass over
it and connect by met4 to met5 vias to the vertical met4 sides of its
``vccd1`` and ``vssd1`` rings.

The met5 straps are the block's supply pins. They cross the core from west
to east, and ``VSS`` and ``VDD`` alternate from the south core edge, with
``VSS`` lowest. The next table gives each net's pin shapes and straps by
layer, as scripts/pin_table.tcl reads them from the base revision's final
database (run r31).

.. include:: integration_pins.inc
   :start-after: .. begin supply pins
   :end-before: .. end supply pins

A shape is one rectangle, and a line is one distinct centre across the
direction of its layer. The pitch is between lines of one net. The met4 lines
are cut into several shapes at the SRAMs, and a few of them stand off the
pitch beside the macros (the count in brackets gives the spacings at the
pitch). The met2 and met3 pads of the via stacks are left out of the table.
Every met5 strap is also a pin shape, and every strap ends at the core's
east edge, 3,261.40 um. The ECO revision's final database (run r31) gives
the same table.

The chip's met5 straps continue the block's at the same pitch and must land
on the met5 pins of the LEF view. The pins end 12.42 um inside the west and
the east die edge, and the LEF view
obstructs met5 over the whole outline, these gaps included. The block has no
met5 shape other than its straps, so a chip strap carried across a gap to
its pin meets only the obstruction of the abstract.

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
block's insertion delay. The next table gives the routed figures of run r31,
with extracted parasitics (the kit's maximum RC rules at ss, minimum at ff,
nominal at tt), over every register and SRAM clock pin in func mode
(``make check-clock-tree-final``). The SRAM clock pins rest on a
typical-only timing view, so figures that include them are estimates. The
ECO revision (run r31) moves the latest pin 10 ps earlier at ss (2.988 ns,
skew 0.506 ns).

.. table:: Clock tree, run r31 routed

   ======  ===========  ===========  ========  ================
   Corner  Earliest ns  Latest ns    Skew ns   Port registers
                                               from mean ns
   ======  ===========  ===========  ========  ================
   ss      2.483        2.998        0.515     0.282
   ff      0.924        1.113        0.189     0.082
   tt      1.398        1.699        0.301     0.141
   ======  ===========  ===========  ========  ================

The limits are 3.5 ns of insertion delay and 0.6 ns of skew at ss, and 0.5 ns
for the port registers about their mean at every corner. The tree's own
nets reach at most 0.649 ns of slew at ss in both revisions, within the ECO
revision's 1.0 ns. The register clock-pin slew at tt is 147 ps against a
limit of 150 ps in run r31 (the sign-off command reads 147.5 ps in the
base and 146.9 ps in the ECO revision).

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

Static IR drop is judged against 3% per rail (Slot Demodulator Datasheet,
section 9.5). The sign-off command solves each rail of the final database at
1.80 V with ideal supplies over the rail's met5 pin shapes. The power comes
from the switching activity of the testbench's workload run at tt, and each
SRAM is counted at its Liberty power plus the 4 mW that the specification
sets for it (6.3 mW to 8.6 mW an SRAM). Because the SRAM's own view is
typical only, the power and the drop are estimates. The drop covers the
block's grid up to its met5 pins. The drop along the chip's met5 straps adds
to it.

The worst drop of each rail in the sign-off runs of both revisions (run r31)
is given in the next table, against 1.80 V.

.. table:: Static IR drop, run r31

   ========  ====  ========  =======  ======  =========================================================
   Revision  Rail  Power mW  Drop mV  Drop %  Worst point (um)
   ========  ====  ========  =======  ======  =========================================================
   Base      VDD   94.75     0.837    0.047   ``clock_branch_0_1`` (20.24, 70.72)
   Base      VSS   94.75     0.704    0.039   ``clock_branch_1_6`` (970.14, 628.32)
   ECO       VDD   95.08     0.835    0.046   ``clock_branch_0_1`` (20.24, 70.72)
   ECO       VSS   95.08     0.709    0.039   ``clock_branch_1_6`` (970.14, 628.32)
   ========  ====  ========  =======  ======  =========================================================

The SRAM has a typical-only timing view (TT, 1.8 V, 25 C). The flow reads a
copy of it at both corners with a 10% derate, so every figure that rests on
it is an estimate. This includes the SRAM read paths in both Liberty views.

8. Databases and Views
======================

8.1 Final Databases
-------------------

The final databases of the current RTL were made by run r31, ``make
signoff`` of commit d0d4d15 from an empty build folder, which built both
revisions to GDS, ran the sign-off of each with the release bars (SIGNOFF
PASS in both) and wrote their views (record r31). The figures of this
datasheet are read from the databases and sign-off reports of r31. The
databases are listed in the next table.

.. table:: Final databases

   ========  ===============  =========  ===================================  ===================
   Revision  Folder           Made by    Last stage                           sha256, first 16
   ========  ===============  =========  ===================================  ===================
   Base      build/flow/      run r31    closing ECO, route (``make final``)  b062aac00b9530e4
   ECO       build/eco/       run r31    ECO round 2, route (``make eco``)    7d2ab76490d36b2f
   ========  ===============  =========  ===================================  ===================

Each last stage is flow/eco_route.tcl, which routes the nets that its repair
stage touched, places fill and writes the files in the next table beside the
database.

.. table:: Files of a final database

   =================  =====================================================  ==================================
   File               Content                                                Written by
   =================  =====================================================  ==================================
   ``final.odb``      routed database with fill                              flow/eco_route.tcl
   ``final.def``      the same in DEF                                        flow/eco_route.tcl
   ``final.v``        netlist without the cells that have no signal pin      flow/eco_route.tcl
                      (taps, fill and decaps)
   ``final_ss.spef``  parasitics extracted with the kit's maximum RC rules   flow/eco_route.tcl
   ``final_ff.spef``  parasitics extracted with the kit's minimum RC rules   flow/eco_route.tcl
   ``final.gds``      layout streamed from ``final.def`` with the kit's      scripts/layout_gds.py
                      cell and SRAM layouts                                  (``make gds``, ``make eco-gds``)
   =================  =====================================================  ==================================

The finish stage writes the same set, without GDS, to build/flow/finish/ for
the closing ECO, and ECO round 1 writes its own to build/eco/first/ for
round 2. These are intermediate files and not views. Every file in this
section is a build product under build/, which is not committed. make
rebuilds them from the checkout and runs a stage again only when the content
of its inputs changes.

8.2 Parasitics
--------------

Each SPEF is extracted by OpenRCX from the routed database with the rules
of its own corner, as flow/settings_route.tcl lists them:
rules.openrcx.sky130A.max.calibre for ss and rules.openrcx.sky130A.min.calibre
for ff, both from the kit's libs.tech/openlane folder. The procedure
``read_extracted`` (flow/route_procs.tcl) defines one process corner, runs
``extract_parasitics`` once per corner with that corner's rules file, writes
the SPEF and reads both files back for the stage's own timing. Nets that
share a name with an instance are renamed first (suffix ``_net``), because a
SPEF net named as a cell is not found when it is read back. The files hold
wire parasitics only (``PIN_CAP NONE``) in pF and ohm.

The sign-off command extracts each database again with the same two rules
files, and with the kit's nominal rules at tt. Its totals of wire capacitance
in run r31 are given in the next table, with the count of
``*D_NET`` entries of each revision's ss SPEF file. The ``*D_NET`` totals of
those files were summed outside the flow for runs r17 and r19, where they
agreed with the sign-off's figures to 0.01 pF; r31's were not summed. No
SPEF view is delivered at tt.

.. table:: Wire capacitance, sign-off of run r31

   ========  ======  ==============  ==============  ==============
   Revision  Nets    ss, maximum pF  ff, minimum pF  tt, nominal pF
   ========  ======  ==============  ==============  ==============
   Base      54,588  458.10          379.50          427.52
   ECO       54,745  459.60          380.57          428.78
   ========  ======  ==============  ==============  ==============

8.3 Views
---------

``make views`` writes the base revision's views into build/flow/views/ and
``make eco-views`` writes the ECO revision's into build/eco/views/. Both run
flow/views.tcl, which takes the build folder and the revision's hold
uncertainty and transition cap from environment variables. They build their
revision's database and GDS first, unless ``VIEW_FLOW=`` is given. The
single views are ``view-gds``, ``view-lef``, ``view-lib``, ``view-netlist``,
``view-spef`` and ``view-sdc``. The files are listed in the next table.

.. table:: Views

   ===========================  =============================================  =========================================
   File                         View                                           Written by
   ===========================  =============================================  =========================================
   ``teds_demod.gds``           layout with the kit's cell and SRAM layouts    ``view-gds``, copy of ``final.gds``
   ``teds_demod.lef``           abstract, obstructions on the used layers      ``write_abstract_lef``
   ``teds_demod_ss.lib``        timing model at ss, 1.60 V, 100 C, func mode   ``write_timing_model``, own session
   ``teds_demod_ff.lib``        timing model at ff, 1.95 V, -40 C, func mode   ``write_timing_model``, own session
   ``teds_demod.v``             netlist without physical-only cells            ``view-netlist``, copy of ``final.v``
   ``teds_demod_ss.spef``       parasitics with the maximum RC rules           ``view-spef``, copy of ``final_ss.spef``
   ``teds_demod_ff.spef``       parasitics with the minimum RC rules           ``view-spef``, copy of ``final_ff.spef``
   ``teds_demod_func.sdc``      constraints of func mode                       ``write_sdc``, own session
   ``teds_demod_shift.sdc``     constraints of shift mode                      ``write_sdc``, own session
   ===========================  =============================================  =========================================

Each Liberty corner is written in an OpenROAD session that loads only that
corner. With both loaded, the fast model would take the slow corner's
clock-to-output and hide hold misses at the top level. Each model reads the
SPEF of its corner and holds the block's clock insertion delay in its arcs.
The models are written from the func SDC view less its driving cell on
``clk``, with an ideal edge at the clock port, because the driving cell would
otherwise be counted into every arc. There is no model of shift mode, which
is timed with the netlist, the SPEF and the SDC.

The LEF view holds every port of the database with its shapes. It
obstructs nwell, pwell, li1 and met1 to met5 over the full width and from
the south edge up to y = 2,045.25 um, which leaves a strip 9.47 um high
along the north edge without obstruction. The flow places no metal fill, so
the GDS holds none, and the sign-off DRC did not check density.

Each SDC view is written by OpenSTA's ``write_sdc`` after the clock tree, from
a session that read the mode's SDC with both corners loaded, as the flow's
stages do. It is plain SDC with propagated clocks and no Tcl variables,
conditionals or sourced files. The SRAM derate names the macro in any
library (``*/sky130_sram_2kbyte_1rw1r_32x512_8``), so the file reads with
the integrator's SRAM views.

Both targets end with a check that every file exists and is not empty, and
that neither SDC holds a ``$`` or a ``source``, ``if`` or ``info exists``
command outside brace-quoted object names. ``make check-views`` runs the check
alone. In run r31, ``make views`` wrote the nine views of the base and
passed the check, and ``make eco-views`` wrote the nine views of the ECO
revision and passed it. The GDS, netlist and SPEF views are copies of the
final files of their revision, and the LEF views of the two revisions are
identical.

9. Revisions
============

The revisions differ in their hold and transition limits, as the next table
shows.

.. table:: Revisions

   ========  ==========================  ========  ================  ===========  ==========  ============================
   Revision  Use                         Database  Views             Hold         Max         Sign-off configuration
                                                                     uncertainty  transition
   ========  ==========================  ========  ================  ===========  ==========  ============================
   Base      engineering-sample shuttle  run r31   build/flow/views  40 ps        1.5 ns      signoff/teds_demod.toml
   ECO       production                  run r31   build/eco/views   60 ps        1.0 ns      signoff/teds_demod_eco.toml
   ========  ==========================  ========  ================  ===========  ==========  ============================

The ECO revision is made on the base's routed database in two stages:
flow/eco.tcl repairs transition and hold and writes the repaired database
with the touched nets unrouted, and flow/eco_route.tcl routes those nets
with every other wire kept, then places fill and writes the views. The
ECO revision runs the two stages twice, the second round on the first
round's extracted wires. The base's final views come from the same two
stages run with the base's own limits on the finished base (its closing
ECO). The ECO revision's netlist, placement and clock-tree structure are
frozen. Clock buffers may be resized, the tap levelling of the ECO rounds
only swaps delay cells for others, and at most 2% of the instances may be
added, resized or moved a few sites. A resized or moved cell ends at most
10 sites (4.6 um) along its row and one row from its place in the base, and
no cell of the base is removed. ``make eco-touch`` lists the touched cells
and checks these limits. Ports, pins and outline are kept. The pin tables of
sections 2 and 3 come out the same from both final databases, so the chip
can take either revision. The logic is unchanged, and the ECO sign-off
configuration checks it for equivalence against the base's synthesized
netlist. The ECO's SDC and Liberty views are written with its own hold
uncertainty and transition cap.
