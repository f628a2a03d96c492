.. ===========================================================================
.. r28_clean_layout.rst : clean layout of the four layout mends
.. ===========================================================================

=========================================================
r28: Clean Layout with the Tap, Antenna and ECO Mends
=========================================================

1. Run
======

Run r28 is ``make signoff THREADS=8 SIDE_THREADS=7 GDS_THREADS=15`` in a
fresh clone of main at commit fcbfc13 with an empty build folder. The
commit holds four mends of the faults of run r27:

- the tap stage adds a tap wherever the cut rows leave a row beyond 14 um
  of a tap along one of its wells (commit 2d81652)
- the closing ECO and both ECO rounds level the clock taps again on the
  extracted wires by swapping delay cells (commit 58c609a)
- the routed antenna repair moves a net's long runs two layers up where
  its diode did not protect the gate (commit f0c678c)
- the ECO rounds mend the nets still over the transition target after
  legalization with new cells alone (commit fcbfc13)

``RELEASE_FLAGS`` was ``--release --record``. The sign-off command refuses
that pair ("CI and releases compare figures with the record; write it in
a run of your own", SIGNOFF ERROR), so neither sign-off step of the target
ran, and the target ended after 2 h 13 min with exit 2. Every other step
ran. Both sign-off runs were then made by hand on the run's databases,
``signoff run signoff/NAME.toml --record`` with 7 and 6 cores, which
renewed runs/signoff.csv.

.. table:: Stage times of r28 (end of stage)

   =====================================  ==========  =========
   Stage                                  Minutes     End
   =====================================  ==========  =========
   synthesis to pins                      1           21:24
   global placement                       15          21:39
   repair, detailed placement, tree       8           21:47
   global route and shift-mode hold       5           21:52
   detailed route                         18          22:10
   route repair with antenna rounds       30          22:40
   finish                                 1           22:41
   closing ECO, repair and route          14          22:55
   GDS                                    1           22:56
   ECO rounds, own checks and views       40          23:36
   =====================================  ==========  =========

2. Results
==========

The shift-mode stage's incremental route stopped with GRT-0183 again
(``net11471``), and its second session routed the placement. Global
route left 11 units of overflow, which the detailed router cleared.

.. table:: Results of r28 against r27

   ===================================  ==================  ==================
   Figure                               r27                 r28
   ===================================  ==================  ==================
   tap stage, taps added after the cut  --                  1
   sign-off placement, base and ECO     FAIL (22.08 um)     PASS, PASS
   antenna nets after route repair      1                   1
   antenna nets after closing ECO       1                   0
   sign-off antenna, base and ECO       FAIL, PASS          PASS, PASS
   closing ECO setup ss, hold ff        +0.159, +0.045 ns   +0.123, +0.011 ns
   ECO pins over 1.0 ns, signal nets    14                  0
   ECO pins over 1.0 ns, clock trunk    0                   36 (1.085 ns)
   ECO touch (own check)                1.44%               1.43%
   tree skew at ss, base (own check)    0.623 ns            0.765 ns
   tree skew at ss, ECO (own check)     0.615 ns            0.756 ns
   clock slew at ss, base               0.942 ns            1.143 ns
   hold buffers, base (own check)       0.17%               0.26%
   ===================================  ==================  ==================

The tap and antenna mends held in the clean run. The second routed round
of route repair lifted 3 guides, and the closing ECO ended with no
antenna net. The ECO rounds mended every signal net. Round one added 87
new cells after legalization, and no signal pin read over 1.0 ns after
round two.

3. Sign-off
===========

.. table:: Sign-off verdicts of r28 (``--record``, by hand)

   ==========================  ======================================================================
   Revision                    Verdict and failed checks
   ==========================  ======================================================================
   ``teds_demod``              SIGNOFF PASS, 29 passed (record not compared)
   ``teds_demod_eco``          SIGNOFF FAIL, 29 passed: electrical
   ==========================  ======================================================================

Both runs took ``--record``, so the record check wrote the figures and
compared none. A run of the base with ``--release`` on the renewed
record followed (section 6).

- electrical (ECO): 36 pins over 1.0 ns at ss in both modes, all on the
  clock trunk net behind ``clock_trunk_1``, worst ``clock_trunk_2/A`` at
  1.085 ns and ``clock_pad_3611245/A`` at 1.084 ns. Its loads include
  delay cells and antenna diodes. The driver is at the largest size of its
  family, so the clock-driver step of the ECO cannot resize it. The base
  allows 1.5 ns and passes.

Every other check passed in both revisions: setup +0.123 ns (base) and
+0.193 ns (ECO) at ss, hold +0.011 and +0.009 ns at ff, DRC, LVS, IR drop
0.038% at most, power 94.05 and 94.33 mW at the workload, clock-pin slew
140 ps at tt. The ECO's touch goal read 1.77% (157 added, 655 resized,
249 moved). Report excerpts: runs/r28_base_reports.txt and
runs/r28_eco_reports.txt.

4. Own Checks
=============

The clock tree check failed in both revisions on skew, 0.765 ns (base)
and 0.756 ns (ECO) at ss against 0.6 ns. Insertion delay was 3.246 ns.
Every other own check passed with its bad input failing: scan shift (8
chains of 494 to 495 flops), four-state, clock-gate, SRAM clock-stop, hold
buffers, floorplan and the ECO touch check (856 of 59,797 base cells,
1.43%, largest move 10 sites and one row, none removed).

The tree came out of the global route stage at 0.771 ns on the extracted
wires, against 0.623 ns in r27. The levelling of the closing ECO then
swapped the same ten taps back and forth through all 20 rounds (230
swaps) and ended at 0.743 ns on its own reading. A tap raised in one round
lay above the earliest pin plus the target in the next and was lowered
again, and ``clock_tap_5_2_4``, which has no delay cell, stayed at
2.451 ns. The trunk net's slew of about 1.1 ns at ss is new against r27
(0.942 ns).

5. Levelling After the Run
==========================

Commit ef40c18 lowers a tap only where it sets the latest pin, gives an
early tap without a delay cell a new one, undoes a round that widens the
spread and stops once a round gains less than 5 ps. Its closing ECO was
run on a copy of r28's finished base in a scratch build folder (four
threads, repair, route and the clock tree check at ss and ff).

.. table:: Closing ECO of r28's base with commit ef40c18

   ===================================  ==================
   Figure                               Value
   ===================================  ==================
   levelling, before and after          0.771, 0.523 ns
   cells swapped, added                 6, 1
   routed skew at ss (own check)        0.674 ns (FAIL)
   routed insertion delay at ss         3.351 ns
   setup ss, hold ff                    +0.068, +0.016 ns
   antenna nets, DRC markers            0, 0
   ===================================  ==================

The added cell, in front of ``clock_tap_5_2_4``, lands 0.5 ns later than
the levelling read: its input takes the trunk's 1.0 ns slew, at which a
``clkdlybuf4s25_1`` delays 0.94 ns. The trunk's slew is therefore the
next cause for both the skew and the ECO's transition. Neither the trunk
nor the levelling was changed further, and no clean layout holds commit
ef40c18.

6. Base with the Release Bars
=============================

``signoff run signoff/teds_demod.toml --release`` on r28's base, after the
record runs, gave SIGNOFF PASS with 30 checks passed, the record check
among them (18 of 18 figures within 2%). The ECO revision was not run with
the release bars, since it fails electrical. The base is not signed off
as a release, because its own clock tree check fails (section 4).
