.. ===========================================================================
.. r02_place_cw12.rst : first placement and global-route estimate
.. ===========================================================================

=========================================
r02: First Placement on the Plan's Floorplan
=========================================

1. Run
======

The RTL at ``CHEST_WIDTH`` 12 was taken through synthesis, floorplan, macro
and pin placement, taps, power grid, timing-driven global placement with scan
stitching, repair (``repair_design``, ``repair_timing -setup``) and detailed
placement (``make -C flow place``, 4 threads). The die was 2,396 um by
1,489 um (1.61:1), with the macros as the plan places them. Global routing was
then run on the placed database as an estimate only (flow/route_estimate.tcl).

2. Timing
=========

After ``repair_design`` the worst slack was -14.5 ns. ``repair_timing`` ended
with ``RSZ-0062 Unable to repair all setup violations`` at -3.5 ns, and
detailed placement left these figures in the placement report:

.. code-block:: text

   setup WNS ss        -2.260 ns
   setup TNS ss         -22.5 ns
   hold WNS ff          0.079 ns
   cell area           512105 um2
   utilization           57.1 %

The worst endpoints are the interpolation products of the anchor estimator
(``u_anchor_est.left_product_q``, -2.26 ns), the front-end ready flop
(``u_pass_seq.fe_ready``, -1.34 ns, an input at 4.8 ns through two gates) and
the MRC partial sums (``u_mrc_eq.low_iq``, -1.05 ns). Each is a one-stage
multiply or a port path that the placement stretched across a channel.

3. Congestion
=============

Global routing finished with congestion (``GRT-0115``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            157556        305893          194.15%            12 /  2 / 159006
   met2            154391        291382          188.73%             3 / 17 / 140782
   met3            173310        245305          141.54%            13 /  2 / 86600
   met4            105518        164605          156.00%             2 /  7 / 70915
   Total           590775       1007185          170.49%            30 / 28 / 457303

The macros block met1 to met4 and cover three quarters of the core, so all
logic and wiring sit in channels of about 100 um (runs/layout_placed.png
shows the same arrangement at width 10). The demand is 1.7 times the
resource on every layer, so no setting of the router can close it. This
floorplan cannot be routed with the design at this size.

4. Next
=======

The cause is the floorplan, not the router. The next floorplan must give the
logic a contiguous region instead of channels, with the macros along the
edges and their pins facing it, and a core sized from the routed demand, not
from 45% utilization of the cell area alone. Fewer, larger cells (r01, section
3) also cut the demand. These are to be judged at global routing before any
detailed routing. Setup is to be fixed in the RTL by splitting the one-stage
multiplies, and the front-end ready flop is to be placed at its pins.
