.. ===========================================================================
.. r18_release_window.rst : run time of make signoff, the release bars and
..                          the ECO revision of the current flow
.. ===========================================================================

=====================================================
r18 and r19: Run Time, Release Bars and ECO Revision
=====================================================

1. Run r18
==========

Run r18 is ``make signoff THREADS=8 SIDE_THREADS=7 GDS_THREADS=15
RELEASE_FLAGS=--record`` on a fresh ``git clone`` of commit 5933fe1, with
its build folder a link to an empty cache folder and an empty ``HOME``. It
started at 07:57 and measured the stages up to the base's GDS with every
core (``GDS_THREADS=15``), against run r17 (commit 9cb42f3, 8 threads).
Two sign-off runs of section 2 shared the machine with it (three threads
in all).

.. table:: Stage times from an empty folder, minutes (end of stage)

   ==================================  ==============  ==============
   Stage                               r17 (8 thr.)    r18 (15 thr.)
   ==================================  ==============  ==============
   synthesis                           3 (02:37)       3 (07:59)
   floorplan to power grid             1               1
   global placement                    32              29
   resize, detailed placement          10              13
   clock tree                          2               3
   global route, shift-mode hold       7               9
   detailed route                      46 (04:14)      44 (09:38)
   from the start to the detailed      100             101
   route
   ==================================  ==============  ==============

Every database of r18 up to the detailed route is r17's byte for byte
(md5 of 2_5_pdn.odb to 5_2_detail_route.odb); the synthesized netlists
differ only in the clone's path in their ``src`` attributes. The thread
count does not change the result, and it does not shorten the stages:
global placement ran at about two cores on average (192% CPU over its
29 minutes), and the detailed route took 44 minutes at 15 threads against
46 at 8.

r18 was stopped at 09:47 in the route repair stage, since at these stage
times the whole target would have ended after 14:00. The ECO revision of
the current flow was built instead on r17's base (run r19, section 3),
whose stages up to the detailed route r18 had repeated byte for byte;
that skips the two hours of base stages that r17 had already run.

With r17's and r16's stage times the whole target takes, from an empty
folder: 3 h 45 min to the base's GDS, then the ECO rounds (102 min in r16)
and the ECO revision's sign-off (50 to 65 min, most of it the DRC deck),
about 6 h 20 min to 6 h 35 min. ``GDS_THREADS`` does not shorten it.

2. Release Bars
===============

``signoff run --release`` was run on the signed databases of both
revisions, each in a run of its own, beside r18:

- Base revision: r17's final database (commit 9cb42f3's checkout, in
  which r17's ``--record`` had renewed the base's figures),
  ``signoff run signoff/teds_demod.toml --release -j 2``. It ended
  ``SIGNOFF PASS teds_demod: 30 passed; not applicable: frozen, rebuilt,
  levels, faults`` after 5,784 s, with record 18 of 18 (report.json:
  ``release`` true, nothing not run). The project's own rows of
  signoff/pending (``routing_congestion``, ``make_signoff_clean``), which
  carry no check's key, did not stop the release bars.
- ECO revision: r14f's final database (release 1.0), with r14f's figures
  in runs/signoff.csv, ``signoff run signoff/teds_demod_eco.toml --release
  -j 1``. It ended ``SIGNOFF PASS teds_demod_eco: 31 passed; not
  applicable: rebuilt, levels, faults`` after 8,250 s, with record 19 of 19
  (``release`` true, nothing not run).

Both revisions therefore pass the release bars as the project stands:
with runs/signoff.csv holding their own figures, no check open and the
pending list holding only the project's own rows. Under the bars the record
check holds each figure within 2% of runs/signoff.csv (a slack within 2% of
the period). A database's figures are written by a run with ``--record``,
which the command refuses together with ``--release``.

3. Run r19: the ECO Revision of the Current Flow
================================================

Run r19 builds the ECO revision with the flow of commit 5933fe1 on r17's
final database, which r18 had shown to be what that commit builds up to the
detailed route. The ECO stages ran in a fresh clone of 5933fe1 whose
build/flow is a link to r17's build folder and whose build/eco is an empty
cache folder: ``make -C flow THREADS=8 eco-gds
BASE_DB=/var/cache/teds_demod/r17/build/flow/final.odb``, at 09:48. The
base database is named by its full path, so that make treats it as a plain
file and runs no base stage; r17's stamps hold commit 9cb42f3's sums, and
the base's own rule would have rebuilt it in r17's folder. The sign-off run
(``signoff run signoff/teds_demod_eco.toml --record -j 8``) and the lane of
``make eco-checks eco-views THREADS=7`` with the same ``BASE_DB`` ran side
by side once the ECO's GDS was written, as ``make signoff`` runs them.

3.1 ECO Rounds
--------------

Round 1's repair database is r17's byte for byte (``cmp``): 887 cells
repaired and 2,587 nets to route again. Round 1's route of r17 (commit
9cb42f3) ran two antenna rounds and left 2 antenna nets; commit 5933fe1
runs up to three, so from its route on r19 differs from r17.

.. table:: ECO rounds of r19 (logs of build/eco/first and build/eco)

   ============================  ==========================================  =====================================
   Step                          Result                                      Time
   ============================  ==========================================  =====================================
   round 1, repair at 20%        887 cells, 2,587 nets, 47,639 guides        09:48 to 09:52 (4 min)
   round 1, route                2,587 touched nets routed, 67,240 wires     09:52 to 10:57 (65 min, with the
                                 kept, 0 DRT-1010 stops; antenna rounds:     antenna rounds and the timing read)
                                 62 nets (147 diodes), 4 (10), 2 (5);
                                 1 antenna net left, 16 pins over 1.0 ns
   round 2, repair at 5%         13 cells, 32 nets, 860 guides               10:57 to 11:02 (5 min)
   round 2, route                32 touched nets routed, 69,799 wires kept,  11:02 to 11:28 (26 min)
                                 0 DRT-1010 stops; antenna rounds: 2 nets
                                 (4 diodes), 1 (2); 0 antenna nets,
                                 0 DRC markers, 0 pins over 1.0 ns
   GDS                           336 cells, 10 via cells                     11:29
   ============================  ==========================================  =====================================

The two rounds took 101 minutes at 8 threads, against 102 in r16 (61 and
33 minutes of route), with the untouched nets' wires kept in every route of
r19 where r16 cleared and routed again about 1,100 a route. The routes'
time goes to the router's passes over the whole design, which each
incremental route and antenna round repeats whatever the number of nets.

Round 2's timing read, one mode and corner a session, with the ECO
revision's limits (60 ps of hold uncertainty, 1.0 ns transition cap):

.. table:: Round 2 of r19 (build/eco/reports/touchup.rpt), ns

   ============  ============  ===========  ===========  ==========
   Mode, corner  Setup before  Setup after  Hold before  Hold after
   ============  ============  ===========  ===========  ==========
   func ss       +0.0769       +0.1382      +0.3033      +0.3009
   func ff       +4.3111       +4.3116      +0.0149      +0.0147
   shift ss      +6.8355       +6.8372      +0.3033      +0.3009
   shift ff      +12.6458      +12.6465     +0.0149      +0.0147
   ============  ============  ===========  ===========  ==========

3.2 Touch and Wires
-------------------

``make eco-touch`` counts 1,068 of the base's 73,115 cells touched (250
added, 818 resized, 0 moved), 1.46% against the 2% limit; r14f's count was
1,089 of 73,116 (1.49%). The check failed its bad input (3,260 cells,
4.46%). Its 250 added cells are the 82 repair buffers and the 168 antenna
diodes of the five antenna rounds.

The sign-off's frozen check compares the ECO revision with the base. Its
figures for r19 against r16 (release 1.0, whose routes cleared and routed
again the nets with zero-extension path ends):

.. table:: Frozen check of the ECO revision against its base

   ======================  ===========  ===========
   Figure                  r16 (r14f)   r19
   ======================  ===========  ===========
   cells added             87           82
   cells resized           819          818
   cells moved             393          398
   nets rerouted           5,962        5,423
   eco_touch_share         0.017724     0.017714
   ======================  ===========  ===========

The nets whose wires differ between the base and the ECO revision fell by
539, about half of the 1,082 to 1,113 nets that each route of r16 cleared.
The route of the touched nets (2,587 and 32) and the antenna rounds also
lay some untouched neighbours again, since the router moves wires beside
those that it routes; which untouched nets changed was not traced net by
net.

3.3 Sign-off
------------

``signoff run signoff/teds_demod_eco.toml --record -j 8`` ended
``SIGNOFF PASS teds_demod_eco: 30 passed; not applicable: rebuilt, levels,
faults, record`` (its DRC check ended 3,138 s into the run, the deck
itself taking 2,650 s) and wrote the ECO revision's 17 figures to runs/signoff.csv (excerpt
runs/r19_signoff.txt, report excerpts runs/r19_eco_reports.txt). The
record had to be renewed: the release bars compare each figure with
runs/signoff.csv, and two of r19's counts differ from r14f's, whose
tolerance is less than one (timed endpoints 19,435 against 19,434,
excepted endpoints 1,030 against 1,028).

.. table:: ECO revision, r14f (release 1.0) and r19

   =============================  =============  =============
   Figure                         r14f           r19
   =============================  =============  =============
   setup WNS at ss                +0.0625 ns     +0.1382 ns
   hold WNS (ff)                  +0.0151 ns     +0.0147 ns
   power at the workload          118.683 mW     118.689 mW
   wire length                    2,820,380 um   2,819,740 um
   standard-cell area             467,540 um2    467,428 um2
   static IR drop, VDD / VSS      0.795 / 0.750  0.799 / 0.750
                                  mV             mV
   DRC markers, LVS               0, pass        0, pass
   =============================  =============  =============

Round 2's repair, at 5% on round 1's extracted wires, moved setup at ss
from +0.0769 to +0.1382 ns in its timing read while it mended the 16 pins
over 1.0 ns that round 1 left (13 cells). Why r19's worst setup lies 76 ps
above r14f's was not traced.

The ECO lane of own checks and views (``make eco-checks eco-views
THREADS=7`` with ``BASE_DB``) passed every check and each bad input failed:
eco-touch (1.46%) and eco-touch-bad, the clock tree check in both modes at
every corner (ss 3.470 ns insertion, 0.574 ns skew; tt clock-pin slew
0.141 ns; port registers 0.268 ns from their mean at ss), hold buffers
0.43% of the standard-cell area (201 buffers, 2,021.9 um2), scan shift of
8 chains of 517 to 518 flops, and the nine views (``PASS views``). The
GDS, netlist and SPEF views are the final files byte for byte, and the
LEF view equals r17's base LEF view.

Round 2's timing read and the sign-off's reports agree: setup +0.1382 ns
and hold +0.3009 ns at ss, hold +0.0147 ns at ff, as
runs/r19_eco_reports.txt gives them for func and shift.

4. Not Done
===========

- Release 1.1 is not made. No ``make signoff`` with this flow has run from
  an empty folder to both revisions' sign-off in one piece: r17 was ended
  in the ECO rounds and r18 was stopped in the route repair. r19's ECO
  revision rests on r17's base database, built by commit 9cb42f3. Between
  9cb42f3 and 5933fe1 the stages changed in three places: the timing
  read's steps that load one corner moved into a procedure of
  flow/load.tcl, the timing read writes one report more, and the ECO
  route allows a third antenna round, which r17's closing ECO did not
  reach (its first round left no antenna net). That a clean build of
  5933fe1 gives r17's base byte for byte was shown up to the detailed
  route only.
- The whole target needs about 6 h 20 min on this machine, and
  ``GDS_THREADS`` does not shorten it (section 1). Its longest chain is the
  base's stages to GDS (3 h 45 min), the ECO rounds (101 min) and the ECO
  revision's sign-off, most of which is the DRC deck (about 50 minutes in
  every run on this design).
- The ECO revision's routes keep the untouched nets' wires, but their time
  did not fall (section 3.1): each route and antenna round is a pass of the
  router over the whole design.
- Round 1 of the ECO left one antenna net after its three antenna rounds,
  which round 2's antenna rounds cleared. The ECO revision's clock tree
  reads 3.470 ns of insertion delay at ss against the 3.5 ns limit (own
  check; the base reads 3.457 ns).
