.. ===========================================================================
.. r26_mended_trials.rst : layout trials of the mended anchor refinement
.. ===========================================================================

=================================================
r26: Layout Trials of the Mended Netlist
=================================================

1. Runs
=======

Run r26 is the set of stage runs that took the netlist of the anchor
refinement mend (commit 644199f) from synthesis to the detailed route,
before the first full layout of main (record r27). Each ran with eight
threads in a build folder of its own, from the flow as committed at the
time, except where section 5 names a change that was tried in a scratch
checkout and not committed. Their logs were read; no sign-off command ran
on their databases.

- r26a: the mended netlist on release 1.1's frozen outline, through the
  global route, and (section 4) through the detailed route.
- r26b: the mended netlist on the outline sized again at 45% (commit
  83abb40), through the global route, first without and then with the
  row cut above and below each macro (commit 56096d0).

2. Synthesis and Outline
========================

Synthesis of the mended RTL gives 51,710 cells, against 65,579 for the
gated netlist before the mend (record r23), since the residual datapath
now works on the 4-bit Gray level in place of the soft-level products.

On release 1.1's frozen outline (r26a) the floorplan check read 43.97% of
starting utilization, under its 44% bar. The mend is a new RTL freeze, so
the core was sized from the netlist again at 45% (r26b): 3248.98 um by
744 rows, die 3273.82 um by 2054.72 um, 6.727 mm2, aspect 1.59. The
floorplan check passes there at 44.97%.

3. Global Route
===============

.. table:: Global route overflow (units), r26

   =========================================  ==========  ================
   Run                                        First GR    After levelling
   =========================================  ==========  ================
   r26a, frozen outline                       30          22
   r26b, sized outline                        159         171
   r26b, sized outline, rows cut at macros    18          15
   =========================================  ==========  ================

In r26b without the cut, 110 of the 116 congested cells of the report lay
in the one row of routing cells (y 1235.1 to 1242.0 um) that holds the top
0.8 um of the centre macro pair. That row has almost no vertical track
free, and the first cell row above the 4 um halo put its pins in it. The
tap stage now cuts rows one routing cell (6.9 um) above and below each
macro (commit 56096d0), which gave the last row of the table.

Setup WNS at ss read +0.048 ns after the tree stage and -0.160 ns after
the global route stage in r26a, and +0.002 ns and -0.136 ns in r26b with
the cut.

4. Shift-Mode Hold and Detailed Route
=====================================

In both runs the incremental global route after the shift-mode hold
buffers stopped with GRT-0183 (heap underflow in the 3D maze stage):
r26a on net ``u_axi_regs.aw_ready_last``, r26b on ``net10549`` (a signal
net, no non-default rule). A full reroute of every net in the same
session was tried; the following parasitics estimate stopped with
EST-0104 (inconsistent parasitics state). The stage now writes the
repaired placement and routes it in a second session (commit 5b1690b,
first used in record r27).

r26a was taken on through the detailed route with the global-route
database standing in for the shift-mode stage, to read the routed clock
tree. A probe session (extracted parasitics at ss, the flow's clock tap
procedures, not committed) gave the tap arrivals of the next table.

.. table:: Clock taps of r26a at ss, detailed route, extracted

   ==============================================  ==========
   Figure                                          Value
   ==============================================  ==========
   latest register, tap without delay cells        3.460 ns (clock_tap_8_2_2)
   latest register, any tap                        3.554 ns (clock_tap_6_5_0, one delay cell)
   earliest register                               2.918 ns (clock_tap_0_5_0, three delay cells)
   spread                                          0.636 ns
   ==============================================  ==========

Against the global-route estimate of the same database the taps behind a
chain of delay cells land early: clock_tap_0_5_0 (three cells) by
0.272 ns, clock_tap_1_5_0 (three) by 0.253 ns and clock_tap_0_3_0 (five)
by 0.245 ns. Taps behind a single delay cell land up to 0.072 ns late
(clock_tap_6_5_0). Over all taps the mean is 0.103 ns early. The levelling
of the tree and global route stages sets each tap on the estimate, with
a tolerance of 50 ps above the latest tap without delay cells, so the
routed tree misses both its 3.5 ns insertion delay and its 0.6 ns skew.

5. Levelling Trial
==================

A levelling that caps the ceiling at the insertion limit less 80 ps and
shortens a late delay chain by one cell size, in place of removing the
chain, was tried on r26a's placement in a scratch checkout. The tree
stage's levelling converged (latest 3.434 ns, ceiling 3.420 ns, seven
chains shortened) and the global route stage's levelling ended at
3.458 ns with 30 chains shortened. Both trials then stopped with
EST-0104: the first where a chain was shortened by a cell swap, the
second in the same-session reroute of section 4. Neither reached the
detailed route, so the change is not in the flow, and the early landing
of delay chains (section 4) is not addressed by it.
