.. ===========================================================================
.. r21_hold_origin.rst : origin of the hold buffers of release 1.1
.. ===========================================================================

=========================================
r21: Origin of the Hold Buffers
=========================================

1. Run
======

Every hold repair of the flow (tree, global route, shift-mode hold, route
repair and the ECO stages) runs in one OpenROAD session with ss and ff
loaded. In such a session the generated clock ``aclk`` takes the slow
corner's source latency at ff too (record r17, section 2), while the
sign-off command times one corner a session. Run r21 measures which hold
buffers of the two signed revisions stem from that reading. It changes no
database and no flow file.

Run r21 is ``python3 scripts/hold_origin.py FLOW ECO OUT 1`` on the build
folders of run r20, whose databases are r17's (base) and r19's (ECO
revision) byte for byte. The script runs 17 OpenROAD sessions side by side,
one thread each (86 s in all):

- scripts/hold_origin.tcl on each revision's final database and SPEF, in
  func and shift at ss and at ff with that corner alone, and in func at ff
  with both corners loaded. For each hold buffer it takes the worst hold
  paths through the buffer (up to ten for each capture clock) and gives
  each path's slack less the delay of the hold buffers on it, from the pin
  that drives the first to the output of the last. A buffer is *spare* where that margin stays above
  zero on every one of those paths in all four one-corner sessions, and
  *needed* otherwise.
- scripts/hold_stage_read.tcl on the tree stage's database (4_1_cts.odb),
  with its 113 hold buffers removed, read as the stage's repair reads it
  (func constraints with the scan controls free, placement parasitics),
  once with ff alone and once with ss and ff.
- A listing of the hold buffers of each stage database. The first stage
  database that holds a buffer names the stage that inserted it.

Each script stops with a FAIL line on a missing database, SPEF or session
output, or on a line it cannot parse. Both were run once on a bad input (a
folder without final.odb, and a stage database without hold buffers) and
failed. The summary is runs/r21_hold_origin.txt.

2. The Tree Stage's Reading
===========================

The tree stage's hold repair found 55 endpoints with hold violations,
the worst ``u_axi_regs.carrier_scale[3][4]`` at its SCD pin (-1.372 ns),
and inserted 113 hold buffers (4_1_cts.log of run r20). The next table
gives what the same database reads with those buffers removed, counted
against the stage's hold margin of 0.03 ns at ff.

.. table:: Tree stage without its hold buffers, endpoints under 0.03 ns at ff

   ==============  ==============  ==========  ==================
   Corners loaded  Capture clock   Endpoints   Worst slack, ns
   ==============  ==============  ==========  ==================
   ff alone        ``aclk``        12          +0.021
   ff alone        ``clk``         51          -0.033
   ss and ff       ``aclk``        24          -1.373
   ss and ff       ``clk``         51          -0.033
   ==============  ==============  ==========  ==================

On ``clk`` the two readings agree. On ``aclk`` the repair saw misses of
about 1.4 ns where ff alone reads 12 endpoints under the margin, none of
them below +0.021 ns.

3. Hold Buffers of the Signed Databases
=======================================

Both revisions hold the same 201 hold buffers (200 ``dlygate4sd3_1`` and
one ``buf_12``, 2,022 um2 in all). The ECO rounds inserted none: their
hold repair found one endpoint, the SCD pin of
``u_axi_regs.s_axi_rdata[29]``, at -0.607 ns in round 1 and -0.620 ns in
round 2 with both corners loaded. Each round left it (RSZ-0064), and the
delay-cell step did not take it. The next table groups the base's buffers
by stage and by the capture clock of their worst path in func at ff.

.. table:: Hold buffers of the base, run r20 (base of r17)

   ================  =======  =====  =====  ======  ===========  ==============  ==============
   Stage             Capture  Count  Spare  Needed  Least        Worst slack,    Worst slack,
                                                    margin, ns   ff with ss, ns  ff alone, ns
   ================  =======  =====  =====  ======  ===========  ==============  ==============
   tree              aclk     86     84     2       -0.011       -0.555          +0.728
   tree              clk      25     21     4       -0.002       +0.354          +0.360
   global route      aclk     2      1      1       -0.011       -0.555          +0.727
   global route      clk      43     29     14      -0.022       +0.342          +0.347
   shift-mode hold   aclk     40     0      40      -0.089       +0.382          +0.382
   route repair      clk      5      5      0       +0.030       +0.391          +0.397
   ================  =======  =====  =====  ======  ===========  ==============  ==============

85 of the 88 buffers on ``aclk`` paths from the tree and global route
stages are spare, all ``dlygate4sd3_1`` and 851 um2, which is 42% of the
hold-buffer area and 0.18% of the standard-cell area of 463,144 um2. They
stem from the two-corner reading: their worst path reads -0.555 ns with
both corners loaded and +0.728 ns with ff alone. The three needed ones
include the ``buf_12`` on the path to the ``s_axi_rdata[29]`` SCD pin
(margin -0.011 ns).

The buffers on ``clk`` paths read the same in both sessions within 6 ps.
Those that are spare now were inserted on placement or global-route wires,
against the stage's margin, and are not traced further here. The 40 buffers
of the shift-mode hold stage are needed in shift. With the ECO revision's
60 ps hold uncertainty the same 201 buffers give the same split on
``aclk`` paths (85 spare) and fewer spare ones on ``clk`` paths (11 and 14
in place of 21 and 29).

4. The Other Direction
======================

Record r17 inferred that paths launched by ``aclk`` into ``clk`` read hold
about 1.5 ns optimistic with both corners loaded. The measured figures do
not bear that out. The next table gives the worst hold slack of each pair
of clocks in func on the signed base.

.. table:: Worst hold slack by clock pair, func, base of r17, ns

   ====================  ========  ========  ===========
   Launch to capture     ss alone  ff alone  ff with ss
   ====================  ========  ========  ===========
   ``aclk`` to ``aclk``  +0.654    +0.184    +0.184
   ``aclk`` to ``clk``   +1.526    +0.484    +0.463
   ``clk`` to ``aclk``   +2.670    +0.865    -0.555
   ``clk`` to ``clk``    +0.324    +0.035    +0.035
   ====================  ========  ========  ===========

Only paths captured by ``aclk`` from ``clk`` read wrong, by 1.42 ns
pessimistic. Paths from ``aclk`` into ``clk`` read 21 ps optimistic on the
worst path, so a two-corner repair session can pass a real hold miss of
that size there. The ECO revision gives the same pattern (-0.575 ns
against +0.844 ns, and +0.431 ns against +0.453 ns).

5. What Stays Open
==================

The flow is unchanged. Removing the 85 buffers, or repairing hold with ff
alone and checking setup at ss in a session of its own, changes both
databases and needs a new release run, so the README keeps the two-corner
repair sessions as an open item with these figures.

Not checked: the margins keep every wire as laid, so a removed chain's
driver would see a different load and wire; only the worst paths through
each buffer (up to ten for each capture clock) are read; setup at ss
without the spare buffers was not timed (it can only gain on those paths,
whose data would arrive earlier, apart from the changed loads).
