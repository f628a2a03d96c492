.. ===========================================================================
.. r27_first_layout.rst : first layout of the mended netlist, both revisions
.. ===========================================================================

=======================================================
r27: First Layout of the Mended Netlist, Both Revisions
=======================================================

1. Run
======

Run r27 is ``make signoff THREADS=8 SIDE_THREADS=7 GDS_THREADS=15
RELEASE_FLAGS=--record`` in the main checkout at commit 5b1690b, with the
anchor refinement mend (commit 644199f), the ECO move bound (commit
60a2bf2), the outline sized at 45% (commit 83abb40), the row cut beside
the macros (commit 56096d0) and the second session of the shift-mode hold
stage (commit 5b1690b). The build folder held the stages of run r26b up
to the global route, whose content stamps were equal, so the run started
at the shift-mode hold stage. It was started at 15:23 with the default
release bars and restarted at 16:27, once the base had reached GDS, with
``--record``, because the release bars compare the figures with the
record of release 1.1, which the new netlist cannot meet. Both sign-off
runs therefore took ``--record``, which renewed runs/signoff.csv. The
target ended at 17:36 and failed, as sections 4 and 5 give.

.. table:: Stage times of r27, minutes (end of stage)

   =====================================  ==========  =========
   Stage                                  Minutes     End
   =====================================  ==========  =========
   shift-mode hold, both sessions         1           15:24
   detailed route                         17          15:41
   route repair with antenna rounds       32          16:13
   finish                                 2           16:15
   closing ECO, repair and route          12          16:27
   GDS                                    1           16:28
   base sign-off (7 threads)              30          16:57
   ECO rounds 1 and 2 to GDS (8 threads)  39          17:06
   ECO sign-off (8 threads)               30          17:36
   =====================================  ==========  =========

2. Base Revision to GDS
=======================

The incremental global route after the shift-mode hold buffers stopped
with GRT-0183 again (``net10549``). The second session routed the repaired
placement from scratch with 23 units of overflow, and the detailed route
cleared it (0 violations). The stages gave the figures of the next table.

.. table:: Base stages of r27

   ===================  ==========================================================
   Stage                Result
   ===================  ==========================================================
   shift-mode hold      32 hold buffers (ff: -0.084 to +0.059 ns); setup at ss -0.132 ns (estimate)
   detailed route       0 violations, 209 nets over the antenna rule before repair
   route repair         941 cells touched; setup at ss +0.289 ns extracted; 1 hold buffer;
                        antenna nets 223, 58 after the route, 1 after two routed rounds
   closing ECO          20 cells; setup +0.159 ns at ss, hold +0.045 ns at ff;
                        three antenna rounds left the one net (section 4)
   ===================  ==========================================================

The base holds 66 hold buffers, 0.17% of the standard-cell area (own
check).

3. ECO Revision
===============

The two ECO rounds ran on the base with the move bound of 10 sites and one
row against the base's final database.

.. table:: ECO rounds of r27

   ========  ==========  ===============================  ===================  ==================
   Round     Margin      Legalization                     Pins over 1.0 ns,    Antenna nets after
                                                          before and after     the route
   ========  ==========  ===============================  ===================  ==================
   1         20%         793 legalized, 53 reverted,      225, 116             0 (2 rounds)
                         largest move 10 sites, 1 row
   2         5%          18 legalized, 6 reverted,        116, 14              0
                         largest move 3 sites, 0 rows
   ========  ==========  ===============================  ===================  ==================

``make eco-touch`` passed: 858 of 59,614 base cells touched (1.44%),
199 added, 659 resized, none moved beyond the bound and none removed. The
sign-off goal reads 1.72% (93 added, 659 resized, 277 moved). Its three bad
inputs failed as they must.

4. Sign-off
===========

.. table:: Sign-off verdicts of r27 (``--record``)

   ==========================  ======================================================================
   Revision                    Verdict and failed checks
   ==========================  ======================================================================
   ``teds_demod``              SIGNOFF FAIL, 26 passed: rtl, placement, antenna
   ``teds_demod_eco``          SIGNOFF FAIL, 28 passed: placement, electrical
   ==========================  ======================================================================

- rtl (base): 13 register bits of the RTL had no partner in the netlist,
  and the 162 registers they feed differed. Every Gray level is odd, so
  synthesis ties bit 0 of the level registers to 1 and merges bit 0 of the
  products with a level. They are listed under ``[[retimed]]`` since
  commit 7e4db37; ``signoff run --only rtl`` on the same netlist then
  passes, with 275 of 12,694 compare points on random cycles. The ECO
  sign-off started after the list was added and passed rtl.
- placement (both): 2 cells lie 22.08 um from a tap (at most 15), the
  first ``FILLER_589_7050`` at (3255.42, 1621.12). Row ``ROW_589_5`` runs
  below the closed strip east of the north SRAM row, to the core edge. The
  tap command alternates its taps between the rows that share a well, and
  the tap stage cuts the rows under the strip and removes their taps, so
  the row's last tap (3238.4 um) is its only one near its east end.
- antenna (base): ``u_grid_store.read_word[1][26]`` at ``_89913_/A1``,
  met1 side-area ratio 724.81 (at most 400). Its route runs 155 um on met1
  to the gate, and each repair placed its diode four rows away, joined on
  met2. The ECO revision's rounds routed the net again and passed.
- electrical (ECO): 14 pins over the revision's 1.0 ns transition at ss,
  worst ``u_grid_ram0`` ``web0`` at 1.147 ns and ``_90835_/A`` at
  1.082 ns. The move bound reverted 59 repairs in the two rounds.

The capacitance pins of r25's closing ECO and its round-2 fault did not
recur: capacitance passed in both revisions, and round 2 ran to its end.
Every other check passed in both: setup +0.159 ns (base) and +0.238 ns
(ECO) at ss, hold +0.045 and +0.024 ns at ff, DRC 0 markers from 236
rules, LVS pass, IR drop 0.036% at most, power 94.45 mW and 94.66 mW at
the workload (goal 104.0 mW), bench 15 of 15, coverage 99.3% of lines and
98.9% of branches, mutants 100% of all and of control. Report excerpts:
runs/r27_base_reports.txt and runs/r27_eco_reports.txt.

5. Own Checks
=============

.. table:: Clock tree of r27, routed, extracted, func mode

   ========  ======  ===========  ===========  ========  ===========
   Revision  Corner  Earliest ns  Latest ns    Skew ns   Port dev ns
   ========  ======  ===========  ===========  ========  ===========
   Base      ss      2.660        3.283        0.623     0.325
   Base      ff      0.954        1.209        0.255     0.113
   Base      tt      1.478        1.866        0.388     0.175
   ECO       ss      2.652        3.267        0.615     0.318
   ========  ======  ===========  ===========  ========  ===========

The insertion delay meets its 3.5 ns; the skew misses its 0.6 ns by 23 ps
(base) and 15 ps (ECO), so ``make check-clock-tree-final`` and
``make check-clock-tree-eco`` failed. The padded taps land early on
extracted wires, as record r26 found. The scan shift (8 chains of 494 to
495 flops), four-state, SRAM clock-stop, hold-buffer and floorplan checks
passed on the base, with each bad input failing, and the hold-buffer and
scan shift checks on the ECO revision. The views of both were written.

6. Trials of a Closing Fix
==========================

Two versions of the closing ECO with additions were run on a copy of
r27's finished base in a scratch build folder (six threads), from
checkouts that are not committed; neither change is in the flow.

- Trial 1, on r27's repaired database (route stage only): a tap at the
  end of each row beside a hard blockage where no tap of the row lies
  within 14 um, placed on a free site after the antenna rounds; and, for a
  net that the rounds leave, a diode placed on the failing gate and
  legalized within 20 um and four rows. The tap went to (3260.94, 1621.12)
  in ``ROW_589_5``. The gate diode was placed beside ``_89913_``, and the
  route from the net's guides gave the same 155 um of met1 and the same
  ratio (724.81).
- Trial 2, both stages: the same tap, and in the repair stage each gate
  pin over the antenna rule resized to the smallest larger cell of its
  family whose input capacitance brings the ratio under the limit with a
  20% margin. ``_89913_`` went from ``o21ai_0`` to ``o21ai_2`` and its pin
  then read 0.82 of side-area ratio, but the route moved the long met1 run
  to the scan input ``SCD`` of ``u_grid_store.read_word[1][25]``, which
  read 798.44 after two diode rounds.

In both trials the placement check after fill then stopped the stage with
one overlap (DPL-0033). A session that added the same tap to the repaired
database and placed fill passed the same check, so the overlap comes from
a cell that the antenna rounds or the gate step placed; it was not traced.
