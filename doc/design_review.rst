.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

=============================
teds_demod: Design Review
=============================

1. Findings
===========

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second set of cases was
found later by the same kind of reading, and the architecture changes that it
caused (residual anchor update, abort handshake, synchronous reset assertion)
were reviewed with it. Each finding below has a case that failed on the plan,
the fix, and the test or run that covers it.

.. table:: Review findings

   ====  ==========================================  ========  ==========================================================  ==================================================  ==========================================
   No.   Failing case                                Severity  Fix                                                         Covered by                                          State
   ====  ==========================================  ========  ==========================================================  ==================================================  ==========================================
   R1    An internal AXI clock divider restarts      high      No divider. ``aclk_phase`` from the chip's divider is       Bench run ``core_reset`` (``rst_n`` released in     run passes
         one ``clk`` cycle off the chip's after a              registered once and enables ``u_aclk_gate``. Port budget    each phase, AXI access in the first ``aclk``
         core reset, so every AXI path loses 12 ns             6.0 ns.                                                     cycle after); sign-off timing of ``s_axi_``
   R2    A core reset drops ``s_axi_bvalid``         high      ``rst_n`` resets the core only and ``s_axi_aresetn`` the    Bench run ``core_reset`` (B and R responses
         before ``s_axi_bready`` and the master                AXI side only. ``aclk`` keeps running. Core status reads    pending through a core reset)                       run passes
         hangs                                                 as reset while the core is in reset.
   R3    A registered ``llr_ready`` repeats a        high      Source-side ready inputs drive the output load enables      Bench run ``backpressure``; scan shift              bench run passes; ``make scan-shift``
         transfer; a port flop on ``scan_en``                  directly. Sink-side ready outputs are registered with a     simulation of every chain (``make scan-shift``)     passes on the placed netlist in CI
         shifts away                                           one-entry skid buffer. ``scan_en`` and ``test_mode`` are
                                                               not registered.
   R4    Pilot symbols need two anchor writes a      high      Pilot cells at half rate (``fe_ready`` low in the cycle     Bench checks of the load schedule with the front    checks pass
         cycle on the only write port                          after a pilot transfer). 150 kHz load in 1,776 cycles.      end always valid, in every run
   R5    After an AXI reset alone a slot is taken    medium    Carrier enables cleared by reset. A slot for a disabled     Bench runs ``drops`` and ``axi_reset`` (slot in     runs pass 
         with default configuration; ``fe_ready``              carrier or with a wrong cell count is consumed and          the first cycle after each reset)
         rises before the register file is out of              dropped with status. ``fe_ready`` low until both domains
         reset                                                 are out of reset.
   R6    Region means used at the anchor positions   high      Superseded by case S1: the residual update needs no         Model study (Anchor Refinement Study, section 2);   study run
         are worse than pilot-only anchors at                  extrapolation.                                              bench vectors of passes 2 to 4
         18.5 Hz Doppler
   R7    Flop and SRAM read figures too kind to      medium    Budget restated from Liberty (9.9 ns of logic, 4.0 ns       Placed timing at ss with scan flops, clock gates,   run recorded in runs/
         the stage budget                                      after an SRAM read).                                        OCV and uncertainty
   R8    About 100 AXI pins against the south row    high      South row from 70 um. AXI pins in the open span east of     Floorplan check script in CI; global placement      floorplan check passes; global route
         of macros, which block met1 to met4                   the row on met2 and met4. 8-bit AXI address. Scan pins on   congestion; global route of runs r06 and r07        overflows (r06, r07), not at the
                                                               the west edge. 10 um die margin north and south.                                                                south-east corner alone
   R9    The clock trunk cannot run east on met4,    medium    Trunk north on met4 and east on met3, ``clkbuf_16`` every   Insertion-delay and skew script over every          passes after the tree (3.08 ns, skew
         and 1.4 ns is too little for the far                  1.5 mm, one leaf level under each tap (Slot Demodulator     register and macro clock pin at every corner        0.48 ns at ss, run r07)
         corner                                                Datasheet, section 9.4).                                    (``make check-clock-tree``)
   S1    With data weight 0.1 and a channel linear   high      Sums accumulate the weighted residual of the pass's own     Anchor Refinement Study, linear rows (symbols and   study run: exact anchors stay at 0.009,
         in time, fixed-centre extrapolation moves             estimate against the hard symbol that the LLR signs         weights formed from LLRs of magnitude 1 and 2 at    0.021 and 0.041 (pilot 0.010, 0.023,
         exact edge anchors to symbols -2.6 and                decide, weighted by the smallest soft bit, and each         4-, 16- and 64-QAM); extra bench ``weak_apri_tb``   0.046); ``weak_apri_tb`` passes, and fails
         35.4. With correct a-priori LLRs of                   region's mean residual is added to its own anchor (Slot     (three static slots, passes 3 and 4 within 1% of    on the former rule (495, 1,041 and 618
         magnitude 1, residuals taken against the              Demodulator Datasheet, sections 3.6 to 3.8).                the slot's decisions of pass 1), in the coverage    wrong in pass 3)
         soft level, which weak LLRs shrink, move                                                                          and mutant runs; bench vectors of passes 2 to 4
         exact anchors (495 of 1,984 decisions
         wrong in pass 3 of a static 16-QAM slot)
   S2    With two passes the block and the decoder   high      Every pass, the last included, is answered by a sequence    Bench runs ``stop`` and ``workload`` (final         runs pass 
         can disagree on whether an upload follows             ending in ``apri_last``. ``apri_stop`` is read on that      one-word stop)
         the last pass, and both hang                          word, and a stop may be one word.
   S3    A core reset alone during an upload         high      ``llr_abort`` is held from core reset until the decoder     Bench run ``core_reset`` (reset during an upload    run passes
         leaves the decoder's remaining words to be            asserts ``apri_abort_ack``. Until then a-priori words are   and during LLR output, then a good slot)
         taken as the next slot's a-priori LLRs                discarded and no slot is accepted.
   S4    An asynchronous reset assertion clears      medium    Both resets are asserted and released synchronously by      Bench run ``reset_sweep`` (reset edge swept over    run passes
         register-file flops at different times                their synchronizers, so a domain clears at one edge and     the cycles of a transfer); sign-off timing, in
         while the core samples them                           every reset path is timed as data.                          which reset paths are ordinary timed paths
   ====  ==========================================  ========  ==========================================================  ==================================================  ==========================================

The run names are those of the testbench's ``+test=`` argument.

2. Revision of the Floorplan and Clock Tree
===========================================

The three-row floorplan did not route (runs r02, r06 and r07), so the
floorplan and clock-tree sections of the plan were revised and read again
against the requirements. R10 comes from the runs, R11 and R12 from that
reading, and S5 from a later reading of the ECO revision's limits. The next
table lists them in the form of the first.

.. table:: Findings on the revised floorplan

   ====  ==========================================  ========  ==========================================================  ==================================================  ==========================================
   No.   Failing case                                Severity  Fix                                                         Covered by                                          State
   ====  ==========================================  ========  ==========================================================  ==================================================  ==========================================
   R10   Starting utilization read as standard       high      Utilization is every instance over the core. At 45% the     Floorplan check in CI; global route before          r14: floorplan check passes (45.00%),
         cells over the core outside the macros                core is 3,271.1 by 2,059.0 um. Grid RAMs north, a-priori    detailed routing; die area and aspect goals in      6.889 mm2 and 1.58 in the goals check;
         left the logic in 100 to 150 um channels;             RAMs south packed east, anchor and sums RAMs in the         the full sign-off run                               global route (r12) leaves 37 units at pin
         global route overflowed at every size                 middle of one band (Slot Demodulator Datasheet, 9.1, 9.2).                                                      edges, cleared by the detailed router
   R11   The tree misses 3.5 ns on the larger        high      Grid capture registers on the free clock (commit 9b775c4),  ``make check-clock-tree`` on the trial tree and     r14, routed and extracted: 3.455 ns at ss
         outline: far sinks 4.1 to 4.45 mm from                decoder pins in the lower half of the band, strip east of   on the routed database, every corner and mode;      passes the cap, skew 0.573 ns passes 0.6
         the entry, a gate adds 0.4 to 0.8 ns                  the north row closed, ``buf_16`` trunk along the south      stage delays in run r08                             ns, clock-pin slew at tt 0.141 ns (own
                                                               part of the band, ``clkbuf_16`` leaves.                                                                         check); sign-off clocks items pass (141.4
                                                                                                                                                                               ps)
   R12   AXI pins east of the south row face         medium    AXI pins and ``irq`` in the span west of the south row;     Floorplan check (pin sides) in CI; global route     floorplan check passes; no overflow at
         macro edges once the row is packed east               the pin script and the floorplan check read the span from   congestion at the south edge                        the south-west span (r08)
                                                               the same settings.
   S5    The base closed without margin exceeds      high      Base repair aims at 0.07 ns of hold (0.04 + 0.03) and       Timing of the routed base with the ECO revision's   r14 at the ECO limits: 260 pins over 1.0
         the ECO's 2% touch limit: every endpoint              0.99 ns of transition while its constraints keep 0.04 ns    constraints at ss and ff in both modes, and the     ns, setup +0.097 ns, one hold endpoint
         with 0 to 20 ps of hold slack and every               and 1.5 ns.                                                 count of instances that the ECO would touch         (the both-corner reading); the ECO (two
         net from 1.0 to 1.5 ns fails the ECO                                                                                                                                  rounds, r14f) touched 1,089 of 73,116
                                                                                                                                                                               base cells (1.49%) and signed off
                                                                                                                                                                               (records r14, r15, r16)
   ====  ==========================================  ========  ==========================================================  ==================================================  ==========================================

3. Review of the Power Recovery
===============================

The clock gating of release 2.0 (SRAM port gates, register gates and hold
repair with one corner a session) was read against the requirements and the
kit's views of the SRAM (Liberty, LEF, Verilog model and the control logic of
its SPICE netlist) and of the standard cells. The next table lists the two
findings in the form of the first.

.. table:: Findings on the power recovery

   ====  ==========================================  ========  ==========================================================  ==================================================  ==========================================
   No.   Failing case                                Severity  Fix                                                         Covered by                                          State
   ====  ==========================================  ========  ==========================================================  ==================================================  ==========================================
   P1    A port clock gated by its select alone      high      Enable is the select of the coming edge or of the           ``make sram-clock-stop`` on the bench's workload    ``make sram-clock-stop`` passes in CI:
         stops low after a selected edge, so the               previous edge, or the core reset. The previous-select       and reset runs, in CI, with a patch without the     11 ports over 7 bench runs, 4,229
         macro keeps the row open on discharged                flop has no reset, so every stop follows a deselected       trailing edge that must fail it                     stops, each after a deselected edge; the
         bitlines, and the sums RAM then writes the            edge through resets and from power-up (Slot Demodulator                                                         patch without the trailing edge fails it
         row that port 1 has just read                         Datasheet, section 7).                                                                                          on all 11 ports
   P2    The estimate took the sums RAM's ports to   medium    Estimate corrected to about 15.7 mW from the SRAM gates.    Power breakdown of run r17 and of the routed        r22: 2.301 mW a port, 17.0 mW on
         run 0.4 of the workload, not 0.7, and                 Every macro gated, ``u_grid_ram3`` included. Register       release 2.0 base, by unit, group and macro port;    deselected edges. r23: trial tree with
         with ``u_grid_ram3`` ungated the power                gates sized from a breakdown of run r17.                    the trial tree with ``u_grid_ram3`` gated against   ``u_grid_ram3`` gated, 3.482 ns and
         reads about 104.7 mW, over the 104 mW                                                                             3.5 ns and 0.6 ns; the power goal in both           0.473 ns at ss. r24: 100.64 mW after the
         goal                                                                                                              revisions' sign-off runs                            detailed route (SRAM ports 25.32 to
                                                                                                                                                                               9.55 mW); the routed tree missed by
                                                                                                                                                                               59 ps (open). Sign-off of both
                                                                                                                                                                               revisions not yet run
   ====  ==========================================  ========  ==========================================================  ==================================================  ==========================================
