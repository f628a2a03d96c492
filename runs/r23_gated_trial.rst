.. ===========================================================================
.. r23_gated_trial.rst : gated netlist placed, trial tree and global route
.. ===========================================================================

===============================================
r23: Gated Netlist, Trial Tree and Global Route
===============================================

1. Run
======

Run r23 takes the RTL of release 2.0 (commit 97fec3e: a clock gate on each
of the eleven SRAM ports, the pilot gate and the anchor update gate)
through synthesis, placement and the tree stage, and judges the trial tree
against the 3.5 ns and 0.6 ns limits before any routing, as section 11.3
of the plan asks. It then takes the best tree through global route. The
flow was that of release 1.1 apart from the changes named below, and the
build folders were scratch folders under the cache, 5 to 8 threads.

2. Synthesis and Placement
==========================

The gated netlist has 65,579 cells and 397,829 um2 of scan cells
(401,678 um2 in release 1.1), since the gated banks lose their hold
multiplexers. Sized from it at 45%, the core came out 4.14 um narrower than
release 1.1's, so the outline is now frozen at 3,271.06 um by 757 rows
(commit c757d5f) and the utilization is the figure that results.

.. table:: Placement of the gated netlist against release 1.1

   ==========================================  ===============  ===============
   Figure                                      Release 1.1      r23
   ==========================================  ===============  ===============
   Die                                         3295.90 x        3295.90 x
                                               2090.08 um       2090.08 um
   Starting utilization                        45.00%           44.94%
   Setup WNS at ss, detailed placement         +0.022 ns        +0.082 ns
   Hold WNS at ff, detailed placement          +0.073 ns        +0.071 ns
   Cell area after placement repair            500,848 um2      497,775 um2
   ==========================================  ===============  ===============

3. Trial Tree
=============

The tree stage copies each gate once per cluster of up to 8 gated
registers: 188 copies of the pipeline gate, 55 of the update gate and 6 of
the pilot gate. Each SRAM port gate has one load, so it stays one cell
beside its macro pin and hangs on the region's tap in place of a leaf
buffer. ``make check-clock-tree`` (every register and macro clock pin,
placement parasitics, each mode and corner a session) read the trials in
the next table at ss.

.. table:: Trial trees at ss, func mode

   ===  ===============================================  ========  =========  ===================================
   No.  Tree stage                                       Max ns    Skew ns    Latest pin
   ===  ===============================================  ========  =========  ===================================
   1    release 1.1 flow                                 3.521     0.425      ``u_grid_ram2`` ``clk0``
   2    tap fanout 256, delay cells keep 40 ps of room   3.514     0.497      a pipeline gate copy
   3    as 2, tree legalized before levelling, a padded  3.482     0.473      ``update_n_i`` (update gate copy)
        tap over the latest loses its cell
   4    as 3, a padded tap may stand 50 ps over          3.531     0.481      ``update_n_i`` (update gate copy)
   ===  ===============================================  ========  =========  ===================================

In trial 1 every pin over 3.49 ns sat behind a padded tap. The levelling
let a padded tap stand up to 50 ps above the latest free tap (3.456 ns,
a tap of 359 registers), and the tree's cells, placed over other cells,
were legalized only after the levelling, which moved taps and gates by up
to 70 ps of delay. Trial 3 answers each cause and is what the flow now
does (commit 69fc944). Its full reading follows.

.. table:: Trial tree 3, every mode and corner

   =====  ======  =======  =======  ========  ========  =============  ==========
   Mode   Corner  Min ns   Max ns   Skew ns   Slew ns   Pin slew ns    Port dev ns
   =====  ======  =======  =======  ========  ========  =============  ==========
   func   ss      3.009    3.482    0.473     0.767     0.217          0.175
   func   ff      1.159    1.395    0.236     0.424     0.101          0.094
   func   tt      1.720    2.035    0.315     0.529     0.135          0.111
   shift  ss      3.009    3.482    0.473     0.767     0.217          0.190
   shift  ff      1.159    1.395    0.236     0.424     0.101          0.099
   shift  tt      1.720    2.035    0.315     0.529     0.135          0.119
   =====  ======  =======  =======  ========  ========  =============  ==========

The tree meets 3.5 ns and 0.6 ns at every corner and mode, with 18 ps to
spare at ss, and the clock-pin slew at tt (135 ps) meets 150 ps. The
latest free tap is ``clock_tap_8_5_0`` at 3.434 ns, the north-east region
of ``u_grid_ram3``'s port gate and capture registers, which are the far
sinks of the plan. The port gate of ``u_grid_ram3`` reads at that tap's
level, so the tree absorbs it.

The gate enables are timed as clock-gating checks at the ``GATE`` pin of
each gate and of each of its copies by scripts/gate_enable_slack.tcl, one
corner a session on the same database (placement estimates). The next
table gives the worst of each kind in func. In shift every enable has more
setup slack (at least +10.059 ns at ss) and the same hold slack, since the
enables are the same paths and the shift period is 50 ns.

.. table:: Gate enable slack of trial tree 3, func

   ==========================================  ==========  =========  =========
   Gates, with their copies                    Setup ss    Hold ss    Hold ff
   ==========================================  ==========  =========  =========
   grid RAM port gates (four)                  +1.261 ns   +1.448 ns  +0.468 ns
   a-priori RAM port gates (three)             +4.392 ns   +1.595 ns  +0.538 ns
   anchor and sums RAM port gates (four)       +4.907 ns   +1.115 ns  +0.341 ns
   ``u_pilot_gate``, 6 copies                  +3.150 ns   +2.180 ns  +0.718 ns
   ``u_update_gate``, 55 copies                +7.311 ns   +1.851 ns  +0.636 ns
   ``u_pipe_gate``, 188 copies                 +7.291 ns   +1.226 ns  +0.408 ns
   ==========================================  ==========  =========  =========

The grid RAM gates have the least setup slack, since their select is
decoded from the cell index in the cycle before the access, as the
macro's own ``csb0`` is.

4. Global Route
===============

The global route of trial 3 left 38 units of overflow, then 21 after
antenna repair, at the same macro pin edges as release 1.1 (38, then 37).
Re-levelled on the route, the rule of trial 3 took 14 delay cells out in
its first round and the latest tap swung between 3.475 and 3.722 ns over
five rounds, because each removal loads the trunk again. On the global
route a padded tap may therefore stand 50 ps over the latest (commit
5383c15), and the levelling settled in three rounds at 3.491 ns on the
global-route estimate (release 1.1: 3.507 ns, routed 3.457 ns).

.. table:: Global route stage, r23 against release 1.1

   ==========================================  ===============  ===============
   Figure                                      Release 1.1      r23
   ==========================================  ===============  ===============
   Overflow, then after antenna repair         38, 37           38, 21
   Setup WNS, TNS at ss after repair           -0.172, --       -0.123, -0.9 ns
   Latest tap, global-route estimate           3.507 ns         3.491 ns
   Tree on placement estimates                 not read         3.556 ns
   ==========================================  ===============  ===============

The worst setup endpoints at global route are the LLR queue entries
(``entry[0]`` to ``[6]`` bit 24, -0.123 ns). The hold readings of both
stages still come from sessions with both corners loaded, which read the
AXI clock late at ff: the tree stage put five hold buffers in series on a
path from ``clk`` into ``s_axi_rdata[0]``, which then missed setup by
0.29 ns at ss. Hold repair with one corner a session replaces it.

5. Not Run
==========

Run r23 stopped at the global route. The routed tree, timing, power and
sign-off of the gated base follow in later runs. The tree on placement
estimates after the global-route stage (3.556 ns) is not the figure that
the cap is judged on, which is the routed database's, extracted.
