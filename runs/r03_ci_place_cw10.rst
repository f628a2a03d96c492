.. ===========================================================================
.. r03_ci_place_cw10.rst : landing flow through global placement
.. ===========================================================================

=============================================
r03: Landing Checks Through Global Placement
=============================================

1. Run
======

``make ci`` was run from a clean clone of commit 74fd152 with an empty home
folder, as CI runs it. It synthesized the RTL at ``CHEST_WIDTH`` 10 (66,098
cells, 399,493 um2 of scan-netlist cell area), built a die of 2,366 um by
1,511 um (1.57:1), placed globally and ran ``signoff run --early`` and the
floorplan check on that database. The whole run took about 30 minutes.

2. Result
=========

.. code-block:: text

   --- model passed
   --- place_global passed
   FAIL  mutants      1 of 2 items passed, 212 s
         fail control: 65 % (at least 70), 13 of 20 caught
   --- early passed
   SIGNOFF PARTIAL teds_demod (not signed off): 5 passed
   --- floorplan passed
   --- floorplan_bad passed
   ci: 5 passed, 1 failed

The bench of that commit had one run. The mutant bar for control logic was
missed by one mutant. The twelve-run bench that followed (commit 7922d85)
failed on three faults of the register file's AXI handshakes and resets,
which are being fixed at their cause.

3. Repeat
=========

The same command from a clean clone of commit 936a52a, with the twelve-run
bench, passed every step in about 30 minutes:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 158 s
   --- early passed
   --- floorplan passed
   --- floorplan_bad passed
   ci: 6 passed, 0 failed
