.. ===========================================================================
.. r10_placement_trials.rst : placement trials judged at global route
.. ===========================================================================

=============================================
r10: Placement Trials Judged at Global Route
=============================================

1. Cause
========

In run r09, as in r08, setup at ss after global route and repair is
-1.656 ns (TNS -13.9 ns) against -0.090 ns after the clock tree, on the
MRC product registers (``u_mrc_eq.high_*``). Before the repair of the
global-route stage the worst path is -2.659 ns over 298 endpoints.

The net of ``u_anchor_est.h0_i[4]`` has four pins with a half perimeter of
470 um. Its driver sits below the anchor RAM (x 1,391 um, y 830 um) and a
buffer above it (x 1,405 um, y 1,273 um), while the RAM spans x 925.1 um to
1,608.2 um and y 840.1 um to 1,256.6 um. The placement estimate takes the
straight line through the macro (0.087 pF at ss). The global route has to
go round it, and the repair then saw 0.192 pF on that net. The wire is a
detour, not a low estimate, so calibrating the placement parasitics would
not have helped.

The layout picture of r08 (``make layout-png``) shows why: the MRC logic is
split into one band north of the anchor RAM and one south of it, and the
worst path runs from a channel register south of the RAM, up the east side
of the RAM to the products north of it, and back down its west side to the
product register. The placer's wirelength model ignores the macro as an
obstacle, so the split costs nothing at placement and two detours at global
route.

2. Trials
=========

Each trial is the r09 flow from the floorplan on, with one change, run to
global route with 3 or 4 threads from a copy of the scripts at commits
e65be4e to 9af9ef3 (the Run Table gives each), which differ from each other
in routing, extraction and views only. Timing is at ss after the global-route repair, as in the Run
Table. Overflow is that of the first route and of the route after repair.

.. table:: Trials at global route

   =====  ===========================================  =========  ========  ========  ==========  =======  ===========
   Run    Change                                       Placed ns  GR ns     GR TNS    Overflow    Diodes   Wire m
   =====  ===========================================  =========  ========  ========  ==========  =======  ===========
   r09    none (density 0.55)                          -0.401     -1.656    -13.9     29, 28      8,457    4.11
   r10a   placement density 0.40                       -0.368     -0.603    -4.4      17, 18      6,050    4.16
   r10b   one timing-driven pass, at overflow 0.20     -0.206     -3.564    -17.7     30, 31      8,627    4.09
   r10c   soft blockage north of the centre pair       +0.022     -0.423    -2.6      38, 30      3,166    3.68
   r10d   centre top edge 0.04 um, 10 um row halo      -0.357     -1.965    -14.0     11, 24      8,377    4.09
   r10e   placement density 0.30                       -0.161     -0.945    -7.0      9, 8        5,587    4.46
   r10f   r10c and density 0.40                        -0.063     -0.568    -4.8      13, 13      4,562    4.05
   =====  ===========================================  =========  ========  ========  ==========  =======  ===========

Placement figures move by a few hundred ps between trials and say little
about the global route: r10b was the best placed and the worst routed.

Lower density (r10a) spreads the MRC logic round the west side of the
anchor RAM and shortens the detours. The soft blockage (r10c) covers the
band between the centre pair and the north row, 60 um clear of each, over
the width of the pair. The placer then keeps the MRC and the anchor
estimator south and west of the centre pair in one piece, the total wire
falls by 10%, and the antenna diodes at global route by 63%, since most of
the long nets that needed them were the detours. The blockage is soft, so
repair buffers and legalization may still use the band.

3. Macro Pin Edges
==================

With the centre pair's top edge 0.04 um above a multiple of 6.9 um and rows
kept 10 um from every macro's north and south faces (r10d), the first route
leaves 11 units of overflow in place of 29, five of them in the gcell row
that holds the south row's top edge (y 434.7 um). The south row is flush
with the core edge, so its top edge can only move with the core origin. The
route after repair left 24 units. The residue is passed to the detailed
router, which cleared all of it in r08 and r09.

4. Placement Time in CI
=======================

Global placement takes 24 minutes of the 33 that CI needs. Its two
timing-driven passes each run a virtual repair and a rebuffering of about
65,000 pins on one thread, about 9 minutes each. Without them (r10g,
3 threads, global placement only) the stage took 4.5 minutes, against
17.7 minutes with one of the two passes (r10b, 3 threads) and 24 minutes
with both (r09, 8 threads). CI judges no timing
on the placed database (the early sign-off run, the floorplan check and the
scan shift and four-state runs), so it now places without the
timing-driven passes. The choice is part of the stage's stamp, so a build
folder that CI placed is placed again by the full flow.

5. Decision
===========

The soft blockage (r10c) removes the cause that section 1 names and gave
the best global-route timing, the shortest wire and the fewest diodes, so
the next base run takes it. Adding the lower density (r10f) traded 0.15 ns
of setup and 1,400 diodes for 17 units less overflow, which the detailed
router clears anyway, so the density stays at 0.55. The worst paths left
after that run are read before any RTL change to the MRC (a copy of the
channel registers for each group of products, kept within the 10-cycle LLR
bound).

6. Not Checked
==============

The trials were not routed in detail, so their DRC, antenna and extracted
figures are unknown. Each was run once, with one seed.
