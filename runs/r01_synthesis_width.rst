.. ===========================================================================
.. r01_synthesis_width.rst : cell count against CHEST_WIDTH
.. ===========================================================================

================================
r01: Synthesis at Three Widths
================================

1. Purpose
==========

The channel-estimate precision ``CHEST_WIDTH`` may be set from 10 to 14 after
trial synthesis, to bring the cell count nearest the planned 36,000. The full
RTL was synthesized at each width with the flow's synthesis settings
(``make -C flow synth`` with ``VERILOG_TOP_PARAMS``, OpenROAD-flow-scripts,
ss Liberty).

2. Result
=========

The next table gives the counts from synth_stat.txt of each run.

.. table:: Cells by width

   ==========  =======  =====================  ==========================
   Width       Cells    Chip area um2          Standard-cell area um2
   ==========  =======  =====================  ==========================
   10          60,951   2,909,835              349,000
   12          69,822   2,954,530              394,000
   14          77,222   2,989,456              429,000
   ==========  =======  =====================  ==========================

The standard-cell area is the chip area less the nine macros (2,560,846 um2).
Every width is above the planned count, and 10 is nearest, so ``CHEST_WIDTH``
is 10. The cell area at 12 is close to the plan's 0.40 mm2, but the count is
almost twice the plan's, because the area-oriented mapping uses many small
cells (9,394 ``nor2_1`` and 4,907 ``nand3_1`` at width 12).

After later changes to the anchor estimator, the same settings gave 66,098
cells at width 10 (r03). Width 14 is above the 72,000-cell ceiling of the
specification's limits.

3. Not Done
===========

Other synthesis recipes (Booth multipliers, the stock ABC script) were tried
only on single units, where they gave about 35% fewer cells. They were not run
on the whole design, so the width was chosen under the flow's current recipe.
