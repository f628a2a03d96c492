.. ===========================================================================
.. r06_route_estimate.rst : global-route congestion and the core size
.. ===========================================================================

=================================================
r06: Global-Route Congestion and the Core Size
=================================================

1. Run
======

The placement of r04 was global-routed (``make -C flow congestion``, 10
congestion iterations, layer adjustments 0.45, 0.35, 0.10 and 0.10 on met1 to
met4) to judge the floorplan before the clock tree. Variants of the floorplan
were then placed and routed the same way from the same netlist (66,480 cells,
commit 7c62993 RTL), each in a build folder of its own with 4 or 6 threads.

2. Result at 45%
================

The report of the r04 floorplan:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            159657        169117          105.93%            15 /  3 / 44387
   met2            156107        161874          103.69%             2 / 15 / 30376
   met3            174774        137604           78.73%            11 /  2 / 17393
   met4            106499         54271           50.96%             1 /  9 / 6973
   Total           597037        522866           87.58%            29 / 29 / 99129
   after global route: setup WNS at ss -3.113 ns, TNS -425.4 ns

Of the overflow in the first 20,000 congested cells of the report, 73% lies
on cells with no capacity at all, that is on nets that the router could not
take round a macro and laid across it. The worst free area was the east end
of the band above the centre row, where the LLR pins, the LLR queue and the
centre row flush with the east core edge left no way north or south.

The placer's own log gives the cause of the density. With the plan's 45%
(cell area over the core outside the macros), the macro halos and the soft
blockages in the narrow channels leave 0.755 mm2 of placeable area, so the
placer sees 62% and raises its target density to 0.63:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       2714083.021 um^2
   [INFO GPL-0019] Utilization:                    62.014 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [INFO GPL-0023] Placement target density:       0.6300

The plan counted 36,000 cells for 0.40 mm2. The netlist has the area but
66,480 cells, so there are 1.8 times the pins and nets in that area.

3. Variants
===========

Three ways of lowering the demand were tried, and the next table gives the
results. Overflow is the total of the global-route report.

.. table:: Floorplan variants

   =======================================  ==========  ===========  ==========  =========
   Variant                                  Placed WNS  Usage met1,  Overflow    Outcome
                                            ns (ss)     met2 %
   =======================================  ==========  ===========  ==========  =========
   r04 floorplan, 45%                       -0.028      106, 104     99,129      rejected
   Centre row under the north row, one      -2.929      --           not run     rejected
   wide band, 45%
   45%, met4 straps at 54.28 um, centre     -0.325      149, 144     266,046     rejected
   row 120 um from the east edge
   38%, as above                            -0.214      82, 78       51,113      rejected
   34%, as above                            -0.263      72, 70       34,266      taken
   38%, target density 0.46                 -0.431      96, 99       61,149      rejected
   34%, target density 0.46                 -0.491      84, 88       35,623      rejected
   =======================================  ==========  ===========  ==========  =========

The single wide band shortened the placed wirelength by only 4%, because it
holds the same height of free area as the two bands it replaced, and its
detailed placement failed (DPL-0036). The row was moved back.

At 45%, moving the centre row 120 um west narrowed the passage between the
outer rows at the west end from 176 um to 56 um, and the overflow rose to
266,046. The grid write path and the clock entry need that passage. On the
larger cores of 38% and 34% the passage is 123 um and 163 um wide.

A target density near the placeable utilization spread the cells over the
whole free area, but lengthened the wires, so the demand rose and the
overflow did not fall. The last two rows were routed with 50 congestion
iterations, the others with 10.

In every variant most of the overflow lies on cells over the macros. In the
34% run, 87% of the overflow in the report is inside a macro outline, on
about 700 nets, most of them long nets that repair had buffered with
``buf_12`` and ``buf_16``. The router laid them across the macros because
the channel mouths were full.

A netlist with fewer cells was also tried. ABC's speed script gave 42,994
cells for 9% less area, but its multiplier paths were 2.7 ns over the clock
before placement, against 2.1 ns of slack for the netlist in use. ABC's delay
target (11.0 or 16.0 ns) did not change the netlist of the area script.

4. Layer Adjustments
====================

The 34% placement was routed again with smaller reductions of the layer
resources. Overflow fell from 34,266 to 15,724 with 0.30, 0.25, 0.05 and
0.05, and to 5,456 with 0.20, 0.15, 0.00 and 0.00, at a total usage of 45%.
The second set was taken for the routed run, so that the guides keep to the
channels. The setup WNS after global routing of that estimate was -8.6 ns
before any repair.

5. Decision and Open Items
==========================

The core is sized at 34% starting utilization, a miss against the 45% target
that is listed in signoff/pending. No variant reached global routing without
overflow, so the routed run (r07) was made with the overflow reported as a
miss. The remedies left are a netlist with fewer cells at the same delay (a
custom ABC script, or a hierarchical synthesis with the area script only on
the multiplier-free units) and a macro arrangement that gives the bands more
height, and neither was tried in this run.
