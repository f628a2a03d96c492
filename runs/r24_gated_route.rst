.. ===========================================================================
.. r24_gated_route.rst : gated base routed, power and the routed tree
.. ===========================================================================

=============================================
r24: Gated Base Routed, Power and Routed Tree
=============================================

1. Run
======

Run r24 takes the gated netlist of run r23 (trial tree 3 and the global
route of commit 5383c15) through the detailed route with the flow of
commit 58b1a7f, eight threads, in a scratch build folder. Hold is still
repaired with both corners loaded in this run. It answers the two
questions that the trial left open: the power at the workload against the
104 mW goal, and the tree on extracted wires against 3.5 ns and 0.6 ns.

The detailed route ended clean (0 violations). The
sign-off command's power check ran alone (``signoff run --only power``) on
a copy of that database whose nets named after cells were renamed apart,
as the flow's finish stage does, since the netlist the check writes
otherwise declares such a name twice. The database has not been through
the route repair stage, the closing ECO or the finish stage, so its
figures are those of a routed base before its last repairs.

2. Power
========

The power check read 100.64 mW at the workload, func at tt, against
118.33 mW for release 1.1 (run r17) and the goal of 104.0 mW.
``make power-breakdown`` splits it as the next table shows (excerpt
runs/r24_power_breakdown.txt).

.. table:: Power by unit, release 1.1 (r17) and the gated base (r24), mW

   ================  =======  =======  ========
   Unit              r17      r24      Change
   ================  =======  =======  ========
   ``u_grid_store``  10.069   2.334    -7.735
   ``u_anchor_est``  24.651   19.787   -4.864
   ``u_soft_remap``  9.116    3.716    -5.400
   ``u_mrc_eq``      16.711   16.272   -0.439
   ``u_pass_seq``    1.486    1.531    +0.045
   ``u_axi_regs``    0.492    0.492    0.000
   clock tree        12.745   13.491   +0.746
   flow-added        7.049    7.009    -0.040
   other             0.011    0.012    +0.001
   SRAM, configured  36.000   36.000   0.000
   total             118.330  100.644  -17.686
   ================  =======  =======  ========

The SRAM ports fall from 25.315 to 9.553 mW. Each port's clock now runs
in the share of edges that the SRAM clock-stop check measured on the RTL
(0.226 for ``u_grid_ram0`` and ``1``, 0.045 for ``u_grid_ram3``, 0.20 to
0.22 for the a-priori RAMs, 0.69 to 0.70 for the anchor and sums RAMs).
The 291 flops under ``u_update_gate`` see 6.5% of the clock edges and
draw 0.103 mW, and the anchor estimator's logic falls by 0.98 mW with
them, since the update datapath no longer computes on every cycle's sums.
The 40 pilot sample flops see 0.7% of the edges. The clock tree gains
0.75 mW, the power of the 13 new gates and 61 gate copies. The LLR queue
entries (287 flops, never loaded in the workload) are still the one bank
set that meets the register-gate criterion (an estimated 1.26 mW, which
overstates it). They were not gated, because the goal is met without
them and they sit among the far sinks of the tree.

3. Routed Tree
==============

``scripts/clock_tree_check.tcl`` on the renamed copy, extracted (the kit's
maximum RC rules at ss, minimum at ff, nominal at tt), read the next
table. An earlier reading of the database before the renaming gave 2.665
ns at ss: a SPEF net named after a cell is not read back (STA-1650), so
the clock nets carried no wire. That reading is void.

.. table:: Tree after the detailed route, extracted, func

   ======  =======  =======  ========  =============  ==========
   Corner  Min ns   Max ns   Skew ns   Pin slew ns    Port dev ns
   ======  =======  =======  ========  =============  ==========
   ss      2.905    3.559    0.655     0.259          0.224
   ff      1.038    1.310    0.272     0.104          0.114
   tt      1.611    2.021    0.410     0.150          0.160
   ======  =======  =======  ========  =============  ==========

The tree misses the cap by 59 ps and the skew limit by 55 ps at ss, and
the register clock-pin slew at tt reaches its 150 ps limit at a pipeline
gate copy (which the route repair stage splits, as in release 1.1). The
latest pins are the sums RAM's capture registers under
``clock_tap_6_4_0``, whose delay cell (``clkdlybuf4s15_1``) the
global-route levelling chose. On the extracted wires that tap reads
3.559 ns, 115 ps after the latest free tap (3.444 ns), and one other
padded tap, ``clock_tap_5_2_6``, reads 16 ps after it. Every other tap
lies at or before the latest free tap. The global-route levelling read
``clock_tap_6_4_0`` at 3.508 ns, 17 ps over the latest free tap and within
the 50 ps it allows there. Extracted, the free taps came out earlier than
that estimate (3.444 against 3.491 ns) and this tap later.

4. Delay-Cell Trim, Tried and Withdrawn
========================================

A trim of the delay cells on the extracted wires was tried in the route
repair stage: a padded tap that came out later than the latest free tap
took the next smaller delay cell that cut at least its overshoot, by the
delays that the levelling uses. On this database it chose ``clkbuf_1`` for
``clock_tap_6_4_0`` and ``clkdlybuf4s15_1`` for ``clock_tap_5_2_6``. The
stage's legalization then stopped on its tie-cell padding check
(DPL-0033), because the detailed route's antenna diodes stand against tie
cells without that padding. It now takes the check again with the padding
off where the padding check fails, as the ECO stage does, and this change
stays.

The trim itself made the tree worse. The route repair stage routes every
net again from new guides, and the trunk net under the two changed delay
cells came back with 1,156 um of met1 and 404 um of met3, where the
detailed route had laid it on 137 um of met1 and 1,426 um of met3. In
release 1.1 the same stage kept that net on met3 (1,396 um), since no cell
on it changed. Read on the rerouted database before its antenna rounds,
extracted, the tree gave the next figures at ss in func.

.. table:: Tree after the route repair with the trim, func

   ======  =======  =======  ========  ===========
   Corner  Min ns   Max ns   Skew ns   Slew ns
   ======  =======  =======  ========  ===========
   ss      2.700    3.659    0.959     1.223
   ff      0.944    1.359    0.415     0.643
   tt      1.461    2.079    0.618     0.873
   ======  =======  =======  ========  ===========

The second trunk stage's output arrives at 2.684 ns, 0.5 ns later than on
the detailed route. The trim is withdrawn. A trim of this kind needs the
reroute to keep changed trunk nets on the clock layers, which has not been
tried.

5. Not Run
==========

The closing ECO, the finish stage and the full sign-off of this base were
not run. Hold was repaired with both corners loaded, since the one-corner
hold repair joined the flow after this run. The ECO revision was not
built. The routed tree therefore still misses in the flow as it stands
(3.559 ns and 0.655 ns at ss after the detailed route).
