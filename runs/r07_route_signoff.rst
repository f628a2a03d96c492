.. ===========================================================================
.. r07_route_signoff.rst : first routed database and sign-off run
.. ===========================================================================

===============================================
r07: First Routed Database and Sign-Off Run
===============================================

1. Run
======

The 34% placement of run r06 (commit 8acafd0 flow, RTL of 124890d) was taken
through the committed stages ``flow/cts.tcl``, ``global_route.tcl``,
``detail_route.tcl`` and ``finish.tcl`` and streamed to GDS. The stages were
started one at a time with ``openroad`` from the checkout (8 to 12 threads),
because the placement databases came from the r06 build folder. A clean
``make signoff`` from an empty build folder was not run.

2. Clock Tree
=============

``make check-clock-tree`` on the tree database, one corner a session:

.. code-block:: text

   mode   corner   sinks     min ns   max ns   skew ns   clock slew ns
   func   ss       4153       2.597    3.077    0.481     0.609
   func   ff       4153       1.039    1.265    0.225     0.326
   shift  ss       4153       2.597    3.077    0.481     0.609
   shift  ff       4153       1.039    1.265    0.225     0.326

After the tree and its repair, setup WNS at ss was -0.187 ns (TNS -0.4 ns).
The hold figure of -0.366 ns at ff in the stage report is on one AXI scan
input. With both corners in one session the AXI clock takes the slow corner's
latency at ff, so that figure is not a hold miss; the sign-off run judges
hold one corner at a time.

3. Routing
==========

Global routing with the adjustments of r06 left an overflow of 6,888, and
7,930 after timing repair, reported as a miss (``ALLOW_OVERFLOW=1``). One
round of antenna repair placed 3,702 diodes. Setup after four repair passes
at global route:

.. code-block:: text

   setup WNS ss        -3.287 ns
   setup TNS ss         -56.0 ns

The worst endpoints are the anchor estimator's weighted residual
(``u_anchor_est.wv_q``) and the MRC partial sums (``u_mrc_eq.high_ii``),
which were within 0.3 ns after placement. Their nets were detoured by the
congestion. The hold-buffer check on this database gave 0.42% of the
standard-cell area.

The detailed router was limited by ``-droute_end_iter 3``, which gives four
passes, since each pass over the congested layout took 20 to 25 minutes at
12 threads. The counts of violations fell slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 159856.
   [INFO DRT-0199]   Number of violations = 146962.
   [INFO DRT-0199]   Number of violations = 140565.

The fourth pass had not ended when this record was written, so the routed
database, the fill, the final netlist, the SPEF and the GDS of this run are
not part of it.

4. Sign-Off
===========

The sign-off run on the routed database was not made. The checks that need
only the netlist were run on a copy of the global-route database as
``final.odb`` (``--only gatesim,equiv,rtl,structure,crossings``), since the
detailed route and fill do not change the netlist when no antenna round
follows the route:

.. code-block:: text

   PASS  equiv        compared only with scan_en = 0
   PASS  gatesim      every run on the synthesized and the final netlist,
                      from three random starts and from all ones
   OPEN  rtl          76 of 4218 registers' next states differ from the RTL:
                      u_axi_regs.carrier_cfg[0][10], ...
   PASS  structure    after the constant AXI outputs and unread AXI inputs
                      were listed with their reason
   PASS  crossings    after the shift-mode rst_n entry, which matched
                      nothing, was removed

The rtl finding is a naming fault. Synthesis dropped the unstored bits 7:6 of
each 21-bit ``carrier_cfg`` element and renumbered bits 8 to 20 as 6 to 18,
so the registers no longer match their RTL names, while the netlist equals
the synthesized one. The RTL of commit 45713c4 stores the three fields
apart, and its synthesis keeps every name. The first netlist written by the
flow also had 325 clock-tree nets named like their buffers, which Yosys
rejects, so ``finish.tcl`` now renames them.

``signoff run --early`` on the global-route database passed lock, taps,
constrained, exceptions and sdc in both modes.

5. Not Checked
==============

No routed database, GDS or SPEF was finished, so placement, macros, grid,
routing, antenna, power, IR drop, DRC, LVS, parasitics, corners, routed slack,
clocks and electrical checks were not run, nor the own clock-tree,
hold-buffer and scan shift checks on a final database. A clean
``make signoff`` was not run. The run did not reach global routing without
overflow, which the flow requires before detailed routing, so it is a
record of the congestion and not a candidate for sign-off.
