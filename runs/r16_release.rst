.. ===========================================================================
.. r16_release.rst : make signoff of both revisions, release 1.0
.. ===========================================================================

==============================================
r16: make signoff of Both Revisions
==============================================

1. Run
======

Run r16 is ``make signoff THREADS=8 SIDE_THREADS=7`` on a fresh
``git clone`` of commit e86035d, started at 18:32 and ended at 21:36 with
exit code 0 (11,089 s).
The clone was made at the path of run r15's clone, and its build folder is
a link to r15's build folder, which r15 had filled from empty with
commit f44f20d (record r15, section 4). The stamps of the flow are the md5
sums of each stage's inputs, and the path is part of each line, so the
target reran each stage whose inputs' content differs from f44f20d's and
nothing else:

- Between f44f20d and e86035d, flow/eco.tcl (the largest-driver step and
  the proc for the buffer at a pin), the make files and signoff/pending
  changed. flow/eco.tcl is an input of the base's closing ECO and of both
  ECO rounds; md5sum -c on the stamps read before the run found the
  closing ECO's repair stage and the ECO stages' repair stamp stale and
  every other stamp current.
- From the closing ECO on, every step of the target ran: the closing
  ECO's repair and route, GDS, the base's sign-off run, own checks and
  views, both ECO rounds, the ECO's GDS, sign-off run, own checks and
  views.

The clean build from an empty folder is therefore r15 (synthesis to the
closing ECO's input, at f44f20d) and r16 (everything after it, at
e86035d), in one build folder. r15's folder as r15 left it is kept under
the build cache.

2. The Target in Two Lanes
==========================

r15 ran the steps one after the other and took 3 h 40 min to the base's
GDS; with the base's sign-off, own checks and views (about 1 h 05 min),
the two ECO rounds (about 2 h) and the ECO's sign-off (about 1 h) the
target needed 8 to 9 hours. Commit e86035d runs, once the base is at
GDS, the base's sign-off, own checks and views (``SIDE_THREADS``, output
in build/logs/signoff_base.log) beside the ECO rounds (``THREADS``), then
the ECO's own checks and views (build/logs/signoff_eco_checks.log) beside
the ECO's sign-off. The lanes write no file in common. Beside the ECO
rounds, which write only build/eco, the base lane writes
build/signoff/full, build/checks, build/flow/views and the own checks'
logs; beside the ECO's sign-off (build/signoff/eco), the ECO's checks
write build/eco/reports, build/checks_eco, build/eco/views and their logs.
In r16 the base lane took 67 minutes beside the ECO rounds' 102, and the
ECO's checks and views 9 minutes beside its sign-off's 50.

Both lanes' makes read the same stamps of the base. The stamp rules had
each written the sums to one file ``<stamp>.new`` and moved it over the
stamp when it differed: two makes at once could truncate that file under
each other and move a half-written sum over a stamp, which would rerun a
stage. Each make now writes its own file (the shell's process number in
the name). Sixteen makes of ``gds`` and ``eco-gds``, eight of each side by
side, on the main build folder left every stamp byte for byte as it was
and no temporary file behind.

3. Stages against r14 and r14f
==============================

.. table:: Stages of r16 (md5 of each file against the main build folder)

   ==============================  ======  ==========================================
   Stage                           Ended   Against the main build folder
   ==============================  ======  ==========================================
   closing ECO, repair             18:35   close_repaired.odb, close_guides.txt the
                                           same as r14's
   closing ECO, route, views       19:03   final.odb, final.v, final.def the same
                                           as r14's; both SPEF files the same but
                                           for the date line
   GDS                             19:04   the same as r14's but for the date
                                           records (record by record without
                                           BGNLIB and BGNSTR, 11,372,732
                                           records, a comparison outside the
                                           flow)
   ECO round 1, repair             19:08   eco_repaired.odb, eco_guides.txt,
                                           eco_before.txt the same as r14f's
   ECO round 1, route, views       20:09   first/final.odb, final.v, final.def
                                           the same as r14f's (42 pins over
                                           1.0 ns, setup +0.013 ns, 0 DRC
                                           markers)
   ECO round 2, repair             20:12   touchup_repaired.odb,
                                           touchup_guides.txt the same as r14f's
   ECO round 2, route, views       20:45   final.odb, final.v, final.def the
                                           same as r14f's; both SPEF files the
                                           same but for the date line (0 pins
                                           over 1.0 ns, setup +0.062 ns, 0 DRC
                                           markers)
   ECO GDS                         20:46   the same as r14f's but for the date
                                           records (11,468,336 records)
   ==============================  ======  ==========================================

4. Base Revision
================

The base lane ran from 19:04 to 20:11 beside ECO round 1:

- ``signoff run signoff/teds_demod.toml -j 7`` (excerpt
  runs/r16_signoff.txt, 19:04 to 20:01): **SIGNOFF PASS for teds_demod**,
  30 checks passing, and frozen, rebuilt, levels and faults not
  applicable. The record check passes 18 of 18 against runs/signoff.csv
  (setup +0.097 ns, hold +0.036 ns, 463,157 um2 of standard cells, r14's
  figures). Every status line and note is the same as run r15's but for
  the times (DRC 3,399 s at 7 jobs beside the ECO route, against 3,245 s
  at 8).
- Own checks on the final database, each failing on its bad input: the
  clock tree in both modes at every corner (ss insertion 3.455 ns, skew
  0.573 ns, port registers within 0.263 ns of their mean; ff 1.272 ns,
  0.230 ns; tt clock-pin slew 0.141 ns), scan shift through all 8 chains
  of the final netlist (517 to 518 flops, 4,142 in all), the four-state
  run (control outputs known 336 clock edges after reset) and the idle
  clock-gate check, hold buffers 0.44% of the standard-cell area, and the
  floorplan check (44.97% utilization, 8 scan chains).
- ``make views`` wrote the base's 9 views (PASS views).

5. ECO Revision
===============

The ECO lane ran the two rounds at 8 threads from 19:04 to 20:46 (round 1:
repair 4 minutes, route 61; round 2: repair 3, route 33); r14f had run
them at 7 threads, and the files are the same (section 3). Then, from 20:46:

- ``signoff run signoff/teds_demod_eco.toml -j 8`` (excerpt
  runs/r16_eco_signoff.txt, 20:46 to 21:36): **SIGNOFF PASS for
  teds_demod_eco**, 31 checks passing, and rebuilt, levels and faults not
  applicable. The record check passes 19 of 19 against the figures that
  r14f's run wrote to runs/signoff.csv: no pin over 1.0 ns, setup
  +0.062 ns, hold +0.015 ns at 60 ps in both modes at every corner, touch
  goal 1.77%, 467,540 um2 of standard cells. Every other status line and
  note is r14f's but for the times.
- Beside it, at 7 threads (20:46 to 20:55): the touch check, 1,089 of
  73,116 base cells (1.49%, limit 2%), the same list as
  runs/r14f_eco_touch.txt but for its first line, and its bad input fails
  (4.49%); the clock tree in both modes at every corner (ss insertion
  3.452 ns, skew 0.569 ns, port registers within 0.260 ns of their mean;
  ff 1.271 ns, 0.231 ns; tt clock-pin slew 0.144 ns); hold buffers 0.43%;
  scan shift through all 8 chains of the ECO netlist; ``make eco-views``
  wrote the ECO revision's 9 views (PASS views).

The target ended with exit code 0: every step passed.

6. Round 1's Over-Cap Pins Read
===============================

Record r15 left open why round 1 of r14f left 42 pins over 1.0 ns where
round 1 of r14e had left 29. Both rounds' extracted first/final.odb and
r14's final.odb were read at ss with every pin over 0.8 ns listed and
``report_net`` on the nets behind the pins over 1.0 ns (an OpenROAD
session for each database, outside the flow; the script is not part of
the project):

.. table:: Nets of round 1's pins over 1.0 ns at ss

   ==============================  =====================  =====================  =====================
   Net (driver)                    r14 base               r14e round 1           r14f round 1
   ==============================  =====================  =====================  =====================
   _012635_ (_077477_ buf_2,       0.96 ns, wire          0.97 ns, wire          1.07 ns, wire
   10 loads)                       100.9 fF               100.9 fF               113.9 fF
   u_mrc_eq.metric_q[90]           under 0.80 ns, wire    under 0.80 ns, wire    1.04 ns, wire
   (register, 3 loads)             38.7 fF                39.4 fF                64.1 fF
   _003624_ (_068335_ buf_2,       0.92 ns, wire          1.08 ns, wire          1.06 ns, wire
   10 loads)                       97.8 fF                118.2 fF               115.2 fF
   _052997_ (_062987_ buf_4,       0.98 ns, wire          1.05 ns, wire          1.05 ns, wire
   15 loads)                       198.1 fF               212.4 fF               213.9 fF
   ==============================  =====================  =====================  =====================

All four nets are among the nets that round 1 touched, in r14e and in
r14f alike, so round 1's route laid them again from the guides of a
global route without wires. Their pin capacitance is the same in both
rounds; what grew is the wire that the route laid. r14f's round 1 touched
18 more nets (2,594 against 2,576; it adds the nine largest-driver
buffers), and its route gave _012635_ 13% and metric_q[90] 63% more wire
capacitance than r14e's did. The extra pins of r14f therefore come from
the route of touched nets, which the repair's 20% margin on its placement estimate does not
see; the nets of _068335_ and _062987_ are over in both rounds. Round 2
repairs them all on the extracted wires. The four nets in the table carry
the most pins; the other nets behind the 42 pins were not read one by
one, and why the route laid these two nets longer in r14f was not traced
further.

7. Misses and What Was Not Checked
==================================

- No single run has built both revisions from an empty build folder
  without a stop. r15 (commit f44f20d) and r16 (commit e86035d) are one
  build in one folder across two runs, joined by the content stamps. From
  r15's 3 h 40 min to the base's GDS (the closing ECO included) and r16's
  2 h 32 min after the base's GDS, an uninterrupted ``make signoff
  THREADS=8 SIDE_THREADS=7`` would take about 6 h 10 min; this was not run.
- The lanes were run once, in r16. The stamp rules' own files were tried
  with sixteen makes side by side on a current folder (section 2); no
  trial had two makes rebuild the same stage, which the target avoids by
  building the base's GDS before the lanes start.
- The label of ``make clock-gate-bad``'s pass line read ``four-state-bad``
  in r16 (the check and its patterns were right); the label is
  ``clock-gate-bad`` after r16.
- The base's sign-off and own checks ran at 7 jobs and threads and the
  ECO's sign-off at 8, where r15 and r14f ran them at 8 and 7; their
  figures are the same.
- The listed misses of record r15 stand: the global route's 37 units of
  overflow at the macros' data-pin edges, cleared by the detailed router;
  load_slew15654/X at 1.493 ns against the base's 1.5 ns; the ECO stages'
  hold reading with both corners loaded (s_axi_rdata[29] SCD -0.605 ns);
  about 1,100 nets with unreadable wires routed again by each route on a
  routed database (1,060 to 1,113 in r16); 14 of 13,214 rtl compare points
  on random cycles; mutant survivors 9 and 10.
- Mutant survivors 9 and 10 (the pipeline clock gate's test enable
  inverted, its enable stuck on) hold the gate open. That changes power and
  no port value, so the bench cannot catch them. The idle clock-gate check
  fails on both faults planted in the RTL (``make clock-gate-bad``), as it
  did in r16 (section 4).
