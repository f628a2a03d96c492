.. ===========================================================================
.. r15_clean_build.rst : ECO revision r14f and the clean build r15
.. ===========================================================================

==============================================================
r14f and r15: Largest-Driver Buffers and a Clean Build
==============================================================

1. Runs
=======

Run r14f is the ECO revision of r14 built again with the ECO stages of
commit 678cdf3, which add a buffer at the pin of each net over the repair
target whose driver is the largest cell of its family (section 2). Both
ECO rounds ran at 7 threads into build/eco on r14's routed database
(build/flow/final.odb, unchanged since run r14), then ``make eco-gds``,
the own checks of the ECO, and
``signoff run signoff/teds_demod_eco.toml -j 7 --record``.

Run r15 is ``make signoff THREADS=8`` from a clean clone of commit
f44f20d with an empty build folder (section 4). It rebuilds the base
revision from the RTL; commit f44f20d holds the flow of r14 and the ECO
stages of r14e.

2. Largest-Driver Buffers
=========================

The last miss of r14e was the net _000916_: the xor2_4 _087566_ at
(1,082.4, 628.3) um drives one load, u_mrc_eq.low_sum_i[10] at
(1,308.2, 617.4) um, 226 um east, over 92.5 fF of extracted wire. It read
0.959 ns in the base, 1.004 ns after the first round and 1.006 ns at
sign-off, with 3.41 ns of setup slack at its endpoint. xor2_4 is the
largest cell of its family, so repair_design could not size it, and it
buffers a net only where its own placement estimate of the wire reads over
the target, which this net's did not.

flow/eco.tcl now reads, after repair_design, every net with a standard-cell
driver that has no larger cell in its family (SRAM outputs and the clock
tree left out), and each whose worst slew on the extracted wires is over
the repair target (1.0 ns less the round's margin) gets a buf_8 at the
driver's pin taking every load, placed like the SRAM output buffers. The
step runs with the ECO revision's limits only. With the base's limits
(1.2 ns target) it would buffer one net on r14's finish database,
load_slew15654/X (buf_16, 1.493 ns on 353.7 fF against the base's
1.5 ns), which r14 signed off as it is; the closing ECO therefore runs
without the step. Its repair stage, run again with commit 678cdf3 on
r14's finish database (2 threads), wrote close_repaired.odb and
close_guides.txt byte for byte the same as run r14's.

3. ECO Revision r14f
====================

.. table:: Rounds of r14f (build/eco/first and build/eco, reports and logs)

   ======================================  =========================================
   Step                                    Result
   ======================================  =========================================
   Round 1 base at the ECO limits          260 pins over 1.0 ns, setup +0.097 ns
   repair_design, 20% margin               898 slew findings; 809 resized, 73
                                           buffers
   SRAM outputs buffered at the pin        1 (u_grid_ram3 dout0[4], 22.2 fF)
   Largest drivers buffered at the pin     9 over 0.80 ns: 5 xor2_4 or xnor2_4,
                                           1 o22ai_4 (72 to 88 fF), 3 sdfxtp_4
                                           register outputs (178 to 185 fF);
                                           _087566_ among them at 0.959 ns
   Touched                                 892 cells, 2,594 nets
   Route of the touched nets               clean after 9 passes (20,463 ... 0),
                                           1,060 unreadable nets routed again
   Antenna rounds                          163 diodes on 64 nets, clean after 8
                                           passes; 7 on 6, clean after 7; 3
                                           nets left
   After round 1, extracted                42 pins over 1.0 ns (1.07 ns worst),
                                           setup +0.013 ns, 3 antenna nets
   Round 2, 5% margin                      13 slew findings: 9 resized, 3
                                           buffers; 1 largest driver over
                                           0.95 ns (sdfxtp_4
                                           u_soft_remap.apri_word[0][3], 0.973 ns
                                           on 214.3 fF); setup repair 1 resized
                                           (+0.013 to +0.176 ns before the route)
   Touched in round 2                      14 cells, 36 nets
   Route of round 2                        clean after 8 passes, 1,113
                                           unreadable nets; antenna 9 diodes on
                                           6 nets, then 4 on 2, then 0
   After round 2, extracted                0 pins over 1.0 ns, setup +0.062 ns,
                                           0 DRC markers, 0 antenna nets
   Time                                    round 1: repair 8 minutes, route 68;
                                           round 2: repair 3, route 41
   ======================================  =========================================

Both rounds' own reports read hold at ff as -0.605 ns on one endpoint,
u_axi_regs.s_axi_rdata[29] SCD: the ECO stages load both corners in one
session, and that reading is the known artifact of it (record r09);
sign-off, which times one corner a session, is in section 3.1.

3.1 Sign-off
------------

``signoff run signoff/teds_demod_eco.toml -j 7 --record`` on r14f
(excerpt runs/r14f_eco_signoff.txt, 54 minutes, beside the clean build of
section 4 at 8 threads) ends **SIGNOFF PASS for teds_demod_eco**: 30
checks pass, and rebuilt, levels, faults and record are not applicable
(record wrote the revision's 17 figures to runs/signoff.csv). The pending
row of the electrical check was removed before the run.

.. table:: ECO revision, r14e and r14f at sign-off

   ==================================  ====================  ====================
   Figure                              r14e                  r14f
   ==================================  ====================  ====================
   Pins over 1.0 ns at ss              2 (1.006 ns)          0
   SRAM outputs over capacitance       0                     0
   Setup WNS at ss                     +0.086 ns             +0.062 ns
   Hold WNS at 60 ps, every mode and   +0.016 ns             +0.015 ns
   corner
   Touch share (sign-off goal, 2%)     1.75%                 1.77%
   Touched base cells (own check)      1,094 (1.50%)         1,089 (1.49%)
   Standard-cell area                  467,390 um2           467,540 um2
   Antenna, DRC, LVS                   pass                  pass
   Verdict                             SIGNOFF OPEN          SIGNOFF PASS
   ==================================  ====================  ====================

The sign-off goal counts a cell both resized and moved twice, the own
check once.

3.2 Own Checks
--------------

``make -C flow eco-touch``, ``eco-touch-bad`` and ``check-clock-tree-eco``,
then ``make hold-buffers`` and ``make scan-shift`` on the ECO database and
netlist, were run one by one at 2 threads (the top-level ``eco-checks``
target calls the same checks, but its sub-makes would have rebuilt the
base's closing ECO, whose stamp flow/eco.tcl is part of; section 5).

- Touch: 1,089 of 73,116 base cells (1.49%, limit 2%): 270 added (183 of
  them antenna diodes, 12 buf_8), 426 resized and 393 resized and moved.
  The list is runs/r14f_eco_touch.txt, written by the check. The bad input
  fails (4.49%).
- Clock tree, both modes at every corner: ss insertion 3.452 ns, skew
  0.569 ns, port registers within 0.260 ns of their mean; ff 1.271 ns,
  0.231 ns; tt clock-pin slew 0.144 ns. Pass.
- Hold buffers 0.43% of the standard-cell area. Pass.
- Scan shift through all 8 chains of the ECO netlist (517 to 518 flops,
  4,142 in all). Pass.

4. Clean Build r15
==================

``git clone`` of commit f44f20d into a new folder, its build folder a link
to an empty folder under the build cache, then
``make signoff THREADS=8``, started at 13:05 beside the ECO work of
section 3 (7 threads). Each stage's output was compared with run r14's
in the main build folder (md5 of the file):

.. table:: Stages of r15 against r14

   ==========================  ==============  =========================================
   Stage                       Ended           Against r14
   ==========================  ==============  =========================================
   synthesis                   13:07 (124 s)   --
   floorplan, macros, pins,    13:08           2_5_pdn.odb the same
   taps, power grid
   global placement            13:33           the same
   resize, detailed placement  13:44           both the same
   clock tree                  13:47           the same
   global route, shift hold    13:57           both the same
   detailed route              14:46           the same
   route repair                16:09           both databases the same
   finish                      16:10           the same
   closing ECO, repair         16:12           close_repaired.odb the same
   closing ECO, route, views   16:43           final.odb, final.v, final.def the
                                               same; both SPEF files the same but
                                               for the date line
   GDS                         16:45           the same but for the date records
                                               (compared record by record without
                                               BGNLIB and BGNSTR)
   ==========================  ==============  =========================================

The clean build therefore gives r14's base revision byte for byte. It ran
every stage at 8 threads; r14's logs show 8 threads up to the shift hold
stage and in the finish stage, 10 in the route repair and 14 in the
closing ECO's route (r14's detailed route log is empty, so that stage's
count is not known).

``make signoff`` then ran the base's sign-off run
(``signoff run signoff/teds_demod.toml -j 8``, excerpt
runs/r15_signoff.txt, 16:45 to 17:40): **SIGNOFF PASS for teds_demod**, 30
checks passing, and frozen, rebuilt, levels and faults not applicable. The
record check passes 18 of 18: every figure equals the one that r14's run
wrote to runs/signoff.csv (setup +0.097 ns, hold +0.036 ns, 463,157 um2
of standard cells). The same checks pass as in r14's run; r14's record
check was not applicable, since it wrote the figures.

The target's own checks on the final database then passed, each failing
on its bad input (17:40 to 17:50): the clock tree in both modes at every
corner (ss insertion 3.455 ns, skew 0.573 ns, port registers within
0.263 ns of their mean; tt clock-pin slew 0.141 ns, r14's figures), scan
shift through all 8 chains of the final netlist, the four-state run and
the idle clock-gate check, hold buffers 0.44% of the standard-cell area,
and the floorplan check (44.97% utilization). ``make views`` wrote the
base's 9 views (PASS views). The target then began the ECO revision with
the ECO stages of commit f44f20d (r14e's, without the largest-driver
step) at 17:50. Its first round's repair stage (17:52) wrote the same
repaired database and guides as r14e's first round, byte for byte; the
target was then stopped at 17:53, in that round's route, to
leave the cores to the CI check before the end of the session. The ECO
revision of f44f20d is r14e's, which the current flow has replaced.

5. Misses and What Was Not Checked
==================================

- ``make signoff`` has not completed from a clean checkout: r15 is a
  build of commit f44f20d, whose ECO stages are r14e's, and it was stopped
  in the route of the ECO's first round. The ECO revision r14f was built in
  the main build folder, on r14's database, which r15 shows to be what a
  clean build gives; the ECO revision has not been built from a clean
  checkout.
- Time: r15 took 3 h 40 min from an empty folder to the base's GDS at 8
  threads. With the base's sign-off (about 1 h), its own checks and views,
  the two ECO rounds (about 2 h at 7 threads) and the ECO's sign-off
  (about 1 h), one ``make signoff`` of both revisions runs for about 8 to
  9 hours, and its steps run one after the other.
- The ECO's own checks were run one by one (section 3.2), not through
  ``make eco-checks``. ``make eco-views`` (with ``VIEW_FLOW`` empty, so
  that it rebuilt nothing) wrote the ECO revision's 9 views (PASS views).
- flow/eco.tcl is part of the stamps of the closing ECO and of both ECO
  rounds. Commit 678cdf3 made the closing ECO stale by stamp in the main
  build folder, and commit 1a2769c (one proc for the buffer at a pin, no
  change of behaviour) the closing ECO and both rounds of r14f. The three
  repair stages were run again with commit 1a2769c on the same inputs at
  2 threads and wrote their repaired databases, guides and figures byte
  for byte as before, and r15 rebuilt the same final database of the
  base; on that basis the stamps were rewritten without a rerun and the
  outputs after them touched in chain order. The route stages were not run again
  with these commits.
- The closing ECO leaves load_slew15654/X (a buf_16 on 353.7 fF, read on
  r14's finish database) at 1.493 ns against the base's 1.5 ns, 7 ps
  inside the limit; the largest-driver step would buffer it, and does not
  run with the base's limits (section 2).
- Round 1 of r14f left 42 pins over 1.0 ns and 3 antenna nets after its
  route, against 29 pins and 0 nets in r14e's round 1; round 2 repaired
  them all. The cause of the larger count was not traced.
- The hold repair of the ECO stages still loads both corners in one
  session (the s_axi_rdata[29] SCD reading of -0.605 ns); sign-off, one
  corner a session, passes hold.
- Each route on a routed database routes again about 1,100 nets whose
  wires the router cannot read back (1,060 to 1,113 in r14f); the touch
  ratio does not count them.
- The rtl check still rests 14 of 13,214 compare points on random cycles
  in both revisions. Mutant survivors 9 and 10 (the pipeline clock gate
  held open) are unchanged.
