.. ===========================================================================
.. anchor_refinement.rst : anchor refinement against Doppler, model results
.. ===========================================================================

=========================================
teds_demod: Anchor Refinement Study
=========================================

1. Update Rules
===============

The anchor update of the teds_demod Slot Demodulator Datasheet (sections 3.7
and 3.8) adds to each anchor the weighted mean residual of its own region,
where every residual is taken against the channel that the pass interpolated.
An anchor that already matches the channel gets no correction, whatever the
weights.

The fixed-centre rule that it replaced formed the weighted channel mean
``m`` of each region and placed it at the region's nominal centre (symbols 4,
17 and 29.5). The edge anchors were extrapolated as
``a0 = m0 + (m0 - m1) 4/13`` and ``a2 = m2 + (m2 - m1) 3.5/12.5``, and the
centre anchor was ``m1``. A region under the weight floor kept its anchor and
was not used to extrapolate. This study compares the two rules with design
review finding R6 in view.

2. Conditions
=============

The refined anchors come from the bit-exact model (``model/teds_model.py``)
with ``CHEST_WIDTH`` 10, the width of the design, and ``WEIGHT_FLOOR`` 16. The fixed-centre anchors are
computed in floating point from the same cells, soft symbols and weights, so
only the update rule differs. Each row averages four 150 kHz slots, which is
1,152 anchors.

The drifting rows use 16-QAM. The channel of every subcarrier and branch is a
sum of eight paths with random gains, phases and arrival angles at the stated
maximum Doppler frequency. At 2,400 symbols per second a slot lasts 14.2 ms,
so 40 Hz turns a path by 0.57 of a cycle across the slot. ``SCALE`` and
``SHIFT`` are set from the noise power, so that the pass-1 soft bits see LLRs
in natural units and their weights fall at low SNR. The stand-in decoder
returns the true bits with Gaussian LLRs of mean 10, 14 and 16 after passes 1,
2 and 3, or 1, 2 and 3 in the rows marked weak.

The linear rows use 4-QAM, so that pilot and data cells have equal energy and
the weight alone sets each cell's share of a region. The channel is a straight
line in time between two random values, and the grid has no noise beyond its
8-bit quantization, so the pilot anchors are exact to within half a grid unit.
The soft symbols are the true points, with weight 64 on pilots and a forced
weight on data cells. A weight of 6/64 is the case of a data weight near 0.1.
A weight of 30/64 is the smallest non-zero weight that the soft-bit table can
give.

3. Results
==========

The anchor error is the RMS distance of the anchors from the channel at their
pilot symbols, relative to the RMS channel. Columns ``Res. p`` and
``Fixed p`` give it for the anchors used in pass ``p`` under each rule, and
``Pilot`` gives it for the pilot anchors of pass 1. The data columns give the
same measure over every data cell for the channel interpolated from the
pass-1 pilot anchors and from the pass-4 anchors of each rule. The next table
was produced by ``python3 model/doppler_study.py`` from the repository root.

.. table:: Relative anchor and channel error

   ===============  ======  =====  ======  ======  ======  =======  =======  =======  ==========  =========  ==========
   Channel          SNR dB  Pilot  Res. 2  Res. 3  Res. 4  Fixed 2  Fixed 3  Fixed 4  Data pilot  Data res.  Data fixed
   ===============  ======  =====  ======  ======  ======  =======  =======  =======  ==========  =========  ==========
   0 Hz             30      0.074  0.039   0.061   0.048   0.020    0.065    0.038    0.059       0.036      0.029
   20 Hz            30      0.077  0.051   0.076   0.060   0.056    0.093    0.070    0.075       0.036      0.050
   40 Hz            30      0.071  0.137   0.160   0.162   0.180    0.194    0.186    0.174       0.080      0.136
   0 Hz             20      0.226  0.108   0.087   0.069   0.066    0.078    0.057    0.182       0.048      0.041
   20 Hz            20      0.232  0.118   0.100   0.081   0.089    0.104    0.083    0.191       0.050      0.059
   40 Hz            20      0.217  0.167   0.170   0.168   0.191    0.197    0.188    0.243       0.087      0.139
   0 Hz             12      0.565  0.412   0.205   0.154   0.344    0.129    0.117    0.457       0.100      0.083
   20 Hz            12      0.580  0.421   0.213   0.160   0.359    0.150    0.133    0.469       0.101      0.093
   40 Hz            12      0.542  0.418   0.240   0.207   0.389    0.215    0.207    0.473       0.120      0.154
   0 Hz, weak       6       1.127  0.998   0.830   0.569   0.921    0.907    0.568    0.913       0.404      0.406
   20 Hz, weak      6       1.156  1.014   0.883   0.621   0.941    0.965    0.617    0.932       0.439      0.444
   40 Hz, weak      6       1.080  0.985   0.795   0.575   0.931    0.859    0.592    0.896       0.410      0.438
   linear, w 6/64   --      0.010  0.010   0.010   0.010   0.099    0.099    0.099    0.009       0.009      0.077
   linear, w 30/64  --      0.010  0.009   0.009   0.009   0.022    0.022    0.022    0.009       0.008      0.017
   ===============  ======  =====  ======  ======  ======  =======  =======  =======  ==========  =========  ==========

4. Findings
===========

With a channel linear in time, the fixed-centre rule moves exact anchors
away from the channel. At data weight 6/64 the weighted centres of the edge
regions fall at symbols 1.9 and 31.4, not 4 and 29.5, and the anchor error
rises from 0.010 to 0.099. The residual rule leaves the anchors at their
pilot values (0.010 at weight 6/64, 0.009 at weight 30/64). This holds because
each residual term ``c`` is rounded to nearest. With a floor shift, which
loses half an LSB per cell on average in both components, the error at weight
6/64 rose to 0.027 in pass 2 (a run of the same script at ``CHEST_WIDTH`` 12
before rounding was adopted), since a region's weight sum is then too small
to make the bias negligible.

In a drifting channel at 20 and 40 Hz, the residual rule gives the lower
channel error over the data cells in every row except 12 dB at 20 Hz
(0.101 against 0.093). At 40 Hz and 30 dB it is 0.080 against 0.136, and 0.174
for pilot anchors alone. At 0 Hz the fixed-centre rule is slightly better
outside the weak rows, because one residual update carries about a quarter of
the neighbouring anchor's error (the mean interpolation fraction of an edge
region), which later passes remove.

At 40 Hz and 30 dB both refined anchor sets lie further from the channel at
the pilot symbol than the pilot anchors do (0.16 and 0.19 against 0.07), as
finding R6 describes. They have become the best straight-line fit over their
regions, and the channel error over the data cells, which sets the LLRs, still
falls by half with the residual rule. In the 30 dB rows the pass-3 anchors of
both rules are worse than those of pass 2, because the stand-in decoder's
LLRs after pass 1 have 1.3% wrong bits, while the pass-1 demapper has almost
none at that SNR.
