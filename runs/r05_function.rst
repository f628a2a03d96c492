.. ===========================================================================
.. r05_function.rst : testbench and mutants through the sign-off command
.. ===========================================================================

=====================================
r05: Testbench and Mutant Checks
=====================================

1. Run
======

``signoff run signoff/teds_demod.toml --only lock,design,bench,mutants -j 8``
was run on the RTL of the commit that adds this record, with the twelve
testbench runs of design.json.

2. Faults Found Before It
=========================

The first twelve-run bench failed ``core_reset``: a front-end cell offered in
the cycle after the core reset had reached the second synchronizer stage was
taken at the edge where the core cleared, and lost. ``fe_ready`` and
``apri_ready`` now close on the synchronized reset as well as on their flops.
``backpressure`` failed on a testbench error: a write started by another
thread overwrote the accept time of the write that a same-edge read was
judged against. The accept time is now taken as soon as that write returns.

3. Result
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 115 s
         note: survivor 10 (all): rtl/teds_demod.sv:101: 'pipe_active | ~core_rst_n' stuck at 1, in the logic of pipe_enable
         note: survivor 95 (control): rtl/pass_seq.sv:200: '!begin_enabled' stuck at 0 in 'slot_begin && !begin_enabled', in the logic of u_pass_seq.skipping
   figures: bench_pass_cycles=3583 bench_llr_latency=10

4. Open
=======

Two mutants survive. Survivor 10 holds the pipeline clock gate open, which
changes power and no port value, so no functional test can catch it. Survivor
95 keeps a slot for a disabled carrier out of the skip state. It needs a
better test (a disabled-carrier slot whose cells would otherwise change the
next slot's result or timing), which has not been written yet. Coverage was
not run.
