.. ===========================================================================
.. r04_place_cw10.rst : placement at CHEST_WIDTH 10
.. ===========================================================================

====================================
r04: Placement at CHEST_WIDTH 10
====================================

1. Run
======

The RTL of commit 4129d8d (``CHEST_WIDTH`` 10) was taken through the flow of
r02 to detailed placement with 6 threads (``make -C flow place``). Synthesis
gave 66,098 cells. The floorplan step sized the die to 2,366 um by 1,511 um
(1.57:1) from 399,493 um2 of scan-netlist cell area. The picture in
runs/layout_placed.png is this database.

2. Result
=========

The placement report, with the functional constraints at ss and ff:

.. code-block:: text

   setup WNS ss        -0.033 ns
   setup TNS ss          -0.0 ns
   hold WNS ff          0.070 ns
   cell area           444813 um2
   utilization           49.3 %

The worst endpoint is an MRC partial sum (``u_mrc_eq.low_iq[0][19]``,
-0.03 ns), and the next nine are within 0.1 ns of zero in the MRC, the anchor
estimator and the drop counter. The narrower anchors shortened the
interpolation multiply that limited r02 by 2.3 ns. Placed setup is within the
0.6 ns that the plan allows before clock tree synthesis.

The table compares the two placements.

.. table:: Before and after

   ==========================  ===========  ===========
   Figure                      r02 (CW 12)  r04 (CW 10)
   ==========================  ===========  ===========
   Setup WNS at ss, ns         -2.260       -0.033
   Setup TNS at ss, ns         -22.5        -0.0
   Hold WNS at ff, ns          +0.079       +0.070
   Cell area after repair      512,105      444,813
   Utilization after repair    57.1%        49.3%
   ==========================  ===========  ===========

3. Not Checked
==============

Global routing was not run on this database, so its congestion is not known.
The macro arrangement is that of r02, whose global route overflowed at 170%
of the channel resource, so this placement is not expected to route either.
The report also lists slew above 1.5 ns on the tied ``wmask0`` pins of the
SRAMs (4.57 ns on a constant net), which the repair did not buffer. The
``repair_timing`` log ends at -3.52 ns on ``u_pass_seq.fe_ready``; that stage
times with ``test_mode`` and ``scan_en`` free, so the figure includes test-mode
paths through the reset bypass that the functional report excludes.
