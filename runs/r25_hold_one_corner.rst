.. ===========================================================================
.. r25_hold_one_corner.rst : hold repair with one corner a session
.. ===========================================================================

=============================================
r25: Hold Repair with One Corner a Session
=============================================

1. Run
======

Record r21 showed that 85 of release 1.1's 201 hold buffers come from hold
repair with ss and ff loaded in one session, where the generated clock
``aclk`` takes the slow corner's source latency at ff too. Every stage that
repairs hold now starts a session of flow/hold_repair.tcl with ff loaded
alone, applies the changes it writes, and reads setup with ss alone before
and after, repairing setup only where it fell (flow/hold_procs.tcl; commits
b86ce8b to a1f0943).

Run r25 rebuilt release 1.1's netlist (r20's build folder up to the
detailed placement, byte for byte) with those stages, from the tree stage
through the closing ECO, in a scratch build folder with eight threads. It
was made before the stages joined the flow of the gated netlist, so it
judges the hold repair alone.

2. Hold Buffers by Stage
========================

Each stage's report gives the hold reading of its ff session before and
after repair and the hold buffers in the database. The next table sets
them against release 1.1 (run r20, counted in record r21).

.. table:: Hold buffers by stage, release 1.1's netlist

   ======================  ============  ==============  ================================
   Stage                   r20, added    r25, added      r25 ff reading before, after
   ======================  ============  ==============  ================================
   tree                    111           17              +0.011, +0.030 ns
   global route            45            15              +0.012, +0.034 ns
   shift-mode hold         40            40              -0.055, +0.041 ns
   route repair            5             12              -0.016, +0.032 ns
   closing ECO             0             0               +0.038, +0.038 ns
   base in all             201           84
   ======================  ============  ==============  ================================

The tree stage's reading with ff alone finds 17 endpoints under the
0.03 ns margin, all on ``clk``, against 55 endpoints (the AXI ones at
-1.37 ns) read with both corners. Setup at ss read alone did not fall in
any stage after its hold session, so no stage repaired setup after hold.

3. Timing of the Closed Base
============================

The closing ECO's timing read (flow/timing_read.tcl, one mode and corner a
session, extracted) gives the figures in the next table.

.. table:: Closed base of r25, extracted

   =====  ======  ==========  ==========  ===========
   Mode   Corner  Setup WNS   Hold WNS    Cap pins
   =====  ======  ==========  ==========  ===========
   func   ss      +0.035 ns   +0.291 ns   6
   func   ff      +4.302 ns   +0.038 ns   0
   shift  ss      +6.877 ns   +0.287 ns   6
   shift  ff      +12.635 ns  +0.039 ns   0
   =====  ======  ==========  ==========  ===========

Hold at ff stays above the 0.03 ns margin in both modes. The six pins over
their capacitance limit at ss were not traced; release 1.1 had none. The
sign-off command did not run on this base.

4. Tree and ECO Rounds of r25
=============================

The closed base of r25 fails the clock tree check
(``make check-clock-tree-final``): 3.511 ns at ss, over 3.5 ns, and
0.748 ns of skew, over 0.6 ns (release 1.1: 3.457 and 0.577 ns). The tree
stage is release 1.1's up to its setup repair. With fewer hold buffers the
global route differs, the trunk reads about 40 ps faster there, and the
levelling on the global route gives two early taps (``clock_tap_0_5_0``
and ``clock_tap_3_3_0``) one delay cell fewer. Extracted, early taps land
0.3 to 0.4 ns before their global-route estimate, in release 1.1 as well,
which passed with 23 ps of skew to spare. Levelling on global-route
estimates is the fragile step, as on the gated netlist (record r24).

The ECO revision's first round completed on this base: setup +0.081 ns at
ss, hold +0.019 ns at ff with 60 ps of uncertainty, no hold buffer added,
29 pins over 1.0 ns (release 1.1: 16), which the second round repairs. The
second round stopped with a segmentation fault in its setup repair
(``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster`` from
``rsz::SizeUpMove``, make error 139). Release 1.1's own eco.tcl (commit
f4750f9) stops the same way on the same first-round database, so the fault
lies in the router's callback on this database, not in the one-corner
hold repair.

5. Not Run
==========

The finish stage's views, the GDS and the sign-off run of this base were
not run, and the ECO revision stopped in its second round
(section 4). On the gated
netlist only the tree stage was run with these stages, on the placement
of run r23: it inserted 36 hold buffers and kept setup at ss at +0.048 ns,
where the same stage with both corners loaded left -0.177 ns after five
hold buffers in series on a path from ``clk`` into ``s_axi_rdata[0]``.
