.. ===========================================================================
.. r20_release.rst : release 1.1, one make signoff from an empty folder
.. ===========================================================================

====================================================
r20: Release 1.1, make signoff from an Empty Folder
====================================================

1. Run
======

Run r20 is ``make signoff THREADS=8 SIDE_THREADS=7 GDS_THREADS=15`` on a
fresh ``git clone`` of commit 320d48d, with its build folder a link to an
empty cache folder and an empty ``HOME``. ``RELEASE_FLAGS`` keeps its
default, so both sign-off runs take the release bars (``--release``). The
run started at 12:57 and ended at 18:31 with exit status 0, in one piece
(5 h 34 min). Nothing else ran on the machine beside it, apart from reading its
files, until 17:46, when a CI run (``.ci/run`` on a clean clone with the
records' changes) started beside the ECO revision's sign-off.

.. table:: Stage times from an empty folder, minutes (end of stage)

   ==================================  ==============  ==============
   Stage                               r17 (8 thr.)    r20 (15 thr.)
   ==================================  ==============  ==============
   synthesis                           3 (02:37)       1 (12:58)
   floorplan to power grid             1               1
   global placement                    32              24
   resize, detailed placement          10              13
   clock tree                          2               2
   global route, shift-mode hold       7               8
   detailed route                      46 (04:14)      34 (14:21)
   route repair, route of every net    54              44
   route repair, antenna rounds        33              21
   finish                              1               0
   closing ECO, repair                 8               5
   closing ECO, route                  25              13
   GDS                                 4 (06:18)       2 (15:45)
   from the start to the base's GDS    225             168
   ==================================  ==============  ==============

At 15:45 the target started its two lanes. The base lane (7 threads) ran
the base's sign-off with the release bars from 15:45 to 16:36 (51 min,
most of it the DRC deck, whose check ended 3,051 s into the run), then
the base's own checks and views, which ended at 16:50. Beside it the ECO
rounds ran at 8 threads:

.. table:: ECO rounds of r20 (times of the files in build/eco)

   ==============================  ========================================  ================
   Step                            Result                                    Time
   ==============================  ========================================  ================
   round 1, repair at 20%          887 cells, 2,587 nets, 47,639 guides      15:45 to 15:49
   round 1, route, timing read     antenna rounds: 62 nets (147 diodes),     15:49 to 16:58
                                   4 (10), 2 (5); 1 antenna net and 16
                                   pins over 1.0 ns left (MISS lines)
   round 2, repair at 5%           13 cells, 32 nets, 860 guides             16:58 to 17:02
   round 2, route, timing read     antenna rounds: 2 nets (4 diodes),        17:02 to 17:32
                                   1 (2); 0 antenna nets, 0 DRC markers,
                                   0 pins over 1.0 ns
   GDS                                                                       17:32
   ==============================  ========================================  ================

The ECO revision's sign-off with the release bars (8 threads) then ran from
17:32 to 18:31 (its DRC check ended 3,517 s into the run), beside the ECO lane's own checks and views (7 threads,
17:32 to 17:43).

The stages ran 25% faster than r17's, whose machine also carried a closing
ECO trial and a CI run (record r17, section 1); r18 showed that the thread
count alone does not shorten them (record r18, section 1).

2. Databases
============

Every database of the base is run r17's byte for byte: the stage databases
from 2_5_pdn.odb to 5_3_route_repair.odb, the finish database, the closing
ECO's repair database and final.odb, final.v and final.def (``cmp``;
final.odb sha256 d01cb968660c4f11...). The ECO revision's
databases are run r19's byte for byte: round 1's repair database and its
final.odb, final.v and final.def, round 2's repair database, and final.odb
(sha256 8ee60be5e6a7442f...), final.v and final.def. The flow printed the
same MISS lines as r17 and r19 on the way: the global route's overflow (38
units, then 37 after its antenna repair), which the detailed router clears,
and round 1's 16 pins over 1.0 ns, which round 2 mends.

The report excerpts that scripts/signoff_excerpts.py writes from r20's
base sign-off folder equal runs/r17_base_reports.txt apart from the run's
name, its folder and the DRC deck's elapsed time (2,548 s against 2,881 s);
those from its ECO sign-off folder equal runs/r19_eco_reports.txt apart
from the same three lines (DRC deck 2,879 s against 2,650 s).
The ECO's touch list (runs/r20_eco_touch.txt) is r19's.

So the two revisions of release 1.1 are the databases that the Integration
Datasheet, the report excerpts runs/r17_base_reports.txt and
runs/r19_eco_reports.txt and the README's target table describe.

3. Release Bars
===============

Both sign-off runs are the calls that ``make signoff`` makes, with
``RELEASE_FLAGS`` at its default ``--release`` (excerpt
runs/r20_signoff.txt):

- Base: ``signoff run signoff/teds_demod.toml --release -j 7 --out
  build/signoff/full`` ended ``SIGNOFF PASS teds_demod: 30 passed; not
  applicable: frozen, rebuilt, levels, faults``, with record 18 of 18 and
  the figures of r17 (setup +0.1007 ns, hold +0.0351 ns, power
  118.33 mW).
- ECO revision: ``signoff run signoff/teds_demod_eco.toml --release -j 8
  --out build/signoff/eco`` ended ``SIGNOFF PASS teds_demod_eco: 31
  passed; not applicable: rebuilt, levels, faults``, with record 19 of 19
  and the figures of r19 (setup +0.1382 ns, hold +0.0147 ns, power
  118.69 mW, eco_touch_share 0.017714).

Both report.json files read ``verdict`` PASS and ``release`` true. The
project's own pending row ``routing_congestion``, which carries no check's
key, did not stop the release bars, as in record r18, section 2.

4. Own Checks and Views
=======================

Base lane (build/logs/signoff_base.log), every check passing and each
bad input failing:

- clock tree in both modes at ss, ff and tt: 3.457 ns insertion and
  0.577 ns skew at ss, 0.142 ns clock-pin slew at tt, port registers
  0.268 ns from their mean at ss; the bad database failed on latency and
  skew
- scan shift: 8 chains of 517 to 518 flops, 4,142 in all; the bad input
  failed
- four-state: control outputs known at 336 clk edges after reset; the bad
  input failed, and so did the clock-gate bad input
- hold buffers 0.44% of the standard-cell area; the bad input failed
  (51.04%)
- floorplan: outline 6.889 mm2 at aspect 1.58, utilization 44.97%, the
  nine SRAMs in their rows, keep-outs, pin sides, routing layers, 8 scan
  chains; the bad database failed on every planted fault
- views: ``PASS views: 9 files in build/flow/views``

ECO lane (build/logs/signoff_eco_checks.log): every check passing and each
bad input failing:

- touch: 1,068 of the base's 73,115 cells (1.46%, limit 2%); the bad input
  failed (3,260 cells, 4.46%)
- clock tree in both modes at ss, ff and tt: 3.470 ns insertion and
  0.574 ns skew at ss, 0.141 ns clock-pin slew at tt, port registers
  0.268 ns from their mean at ss
- hold buffers 0.43% of the standard-cell area
- scan shift: 8 chains of 517 to 518 flops, 4,142 in all
- views: ``PASS views: 9 files in build/eco/views``

Every figure of both lanes is r17's or r19's.

5. What the Run Closes
======================

r20 is the uninterrupted ``make signoff`` from a clean checkout and an
empty build folder that the release asks for. Release 1.1 is commit
320d48d. The pending row ``make_signoff_clean`` is removed, and the README
states the release.

Left open, unchanged by r20 and listed in the README and signoff/pending:
the global route's 37 units of overflow, which the detailed router clears;
14 of the rtl check's 13,214 compare points on random cycles; mutant
survivors 9 and 10; the base's worst transition of 1.48 ns against 1.5 ns;
the ECO repair sessions, which still load both corners.
