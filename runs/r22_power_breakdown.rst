.. ===========================================================================
.. r22_power_breakdown.rst : power of release 1.1 by unit, port and bank
.. ===========================================================================

=========================================
r22: Power Breakdown of Release 1.1
=========================================

1. Run
======

The signed base of release 1.1 reads 118.33 mW at the sustained workload,
func at tt (run r17, and run r20 byte for byte). Run r22 splits that figure
by unit, by group, by SRAM port and by register bank, to size the clock
gates of release 2.0 and to check the estimates behind its 104 mW goal. It
builds nothing.

Run r22 is ``make power-breakdown POWER_RUN=B/signoff/full`` with B the
build folder of run r20. scripts/power_breakdown.py reads the sign-off
command's instance power table, the pin activity of the workload that the
power check used, its report and the final database (40 s). Units follow
the fan-in assignment of the layout pictures, now shared with them in
scripts/units.py, and the pictures are unchanged by the move (the shapes
files of final.odb, with and without wires, and of 4_1_cts.odb compare
equal before and after). The script stops with a FAIL line on a missing
file, an unparsed line, an instance the database lacks or a sum that
differs from the report by more than 0.1%. ``make power-breakdown-bad``
cuts one line of the table short and sees it fail. The excerpt is
runs/r22_power_breakdown.txt.

2. Units and Groups
===================

The instance table sums to 82.330 mW, which is the sign-off figure less the
9 x 4 mW that the configuration adds to the SRAMs, to the last digit, and
its groups equal the report's. The next table gives the units.

.. table:: Power of release 1.1 by unit, mW

   ================  ==========  =============  ======  ======  ======
   Unit              Sequential  Combinational  Clock   Macro   Total
   ================  ==========  =============  ======  ======  ======
   ``u_grid_store``  0.757       0.028          --      9.284   10.069
   ``u_anchor_est``  7.944       7.421          --      9.287   24.651
   ``u_soft_remap``  1.554       0.598          --      6.963   9.116
   ``u_mrc_eq``      5.574       11.137         --      --      16.711
   ``u_pass_seq``    1.266       0.220          --      --      1.486
   ``u_axi_regs``    0.492       --             --      --      0.492
   clock tree        --          --             12.745  --      12.745
   flow-added        0.014       7.035          --      --      7.049
   other             0.010       0.001          --      --      0.011
   total             17.611      26.439         12.745  25.534  82.330
   ================  ==========  =============  ======  ======  ======

Flow-added cells are the repair buffers and diodes outside the tree. The
anchor estimator's 1,690 flops all run on the free clock.

3. SRAM Ports
=============

The SRAM's Liberty view charges 13.808 pJ for every rising and falling
edge of ``clk0`` and ``clk1`` under every condition of ``csb`` and ``web``,
and no other pin draws internal power. Each of the eleven clocked ports
therefore draws 2.301 mW whether it is selected or not, which is the
estimate that section 11 of the plan starts from. The next table gives the
share of the workload in which each port's select is asserted.

.. table:: SRAM ports of release 1.1

   ===================================  ====  ==============  ===============
   Macros                               Port  Selected share  Idle power, mW
   ===================================  ====  ==============  ===============
   ``u_grid_ram0`` to ``2``             0     0.124 each      2.016 each
   ``u_grid_ram3``                      0     0.023           2.248
   ``u_apri_ram0`` to ``2``             0     0.135 to 0.149  1.959 to 1.992
   ``u_anchor_ram``, ``u_sums_ram``     0     0.701           0.688 each
   ``u_anchor_ram``, ``u_sums_ram``     1     0.687           0.720 each
   ===================================  ====  ==============  ===============

Of the 25.315 mW that the ports draw, 17.025 mW falls in deselected edges.
That is the most that port gates could save. With the trailing edge after
each selected one, a grid or a-priori port whose accesses come one in two
cycles runs about twice its selected share, so the gates save about
15 mW, as section 11 estimates.

4. Register Banks
=================

A bank is a register name without its bit index. Its load share is the
duty of its enable pin (DE of an enable flop), and a bank without an
enable loads at every edge. Of 281 banks with 4,142 flops, seven meet the
criterion for a register gate (at least 32 flops loading in at most one
cycle in four): the LLR queue entries ``u_mrc_eq.entry[0]`` to ``[6]``, 287
flops that the workload never loads, because ``llr_ready`` stays high and
every word goes straight to the head register. Their internal power is
1.26 mW, an estimate of what a gate would save that overstates it, since
it holds the D and Q pins' share too.

The anchor update datapath has no enables in the netlist, so it counts as
loading every cycle, but its banks change in a quarter to a third of the
cycles (``update_sums`` 0.283, ``update_product_i`` 0.218, ``delta_i``
0.178, ``write_data`` 0.330), as the sums read data passes through them in
every pass. The update runs in about 300 cycles of each pass. The pilot
sample registers of the grid store (``ld_y``, 32 flops) change in half of
the cycles, since they follow every front-end word. Both are gated in
release 2.0 (plan, section 11.2), with their downstream logic, which then
stops toggling too.

Eight more banks of 32 flops or more (``code_line[0]``, ``cell_place``,
``llr_data``, ``read_word[0]`` to ``[3]`` and ``update_line``) change in at
most one cycle in four but have no enable. A gate there needs an enable
first, which the criterion does not ask for.

5. Outcome
==========

- The port estimate of section 11 holds: 2.301 mW a port, 17.0 mW of it
  on deselected edges.
- Register gates in release 2.0: the anchor update datapath with the anchor
  write register (``u_update_gate``) and the pilot samples
  (``u_pilot_gate``), as section 11.2 asks. The LLR queue entries meet the
  criterion. They sit beside the decoder port registers at the east end,
  among the far sinks of the tree, so their gate is held back until the
  trial tree shows the margin for it.
- Not read: the ECO revision, and any figure of release 2.0, which needs
  its own sign-off run.
