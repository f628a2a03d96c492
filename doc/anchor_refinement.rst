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
with ``CHEST_WIDTH`` 10, the width of the design, and ``WEIGHT_FLOOR`` 16.
Every data cell adds to the sums with the hard symbol ``X`` that its LLR signs
decide and the weight ``w`` of its soft bits, both formed by the model's own
functions. The fixed-centre anchors are computed in floating point from the
same cells, symbols and weights, so only the update rule differs. Each row
averages four 150 kHz slots, which is 1,152 anchors. Slot ``s`` of a drifting
row uses seed ``1000 s`` plus the Doppler frequency in Hz, and slot ``s`` of a
linear row uses seed ``500 + s``.

The drifting rows use 16-QAM. The channel of every subcarrier and branch is a
sum of eight paths with random gains, phases and arrival angles at the stated
maximum Doppler frequency. At 2,400 symbols per second a slot lasts 14.2 ms,
so 40 Hz turns a path by 0.57 of a cycle across the slot. ``SCALE`` and
``SHIFT`` are set from the noise power, so that the pass-1 soft bits see LLRs
in natural units and their weights fall at low SNR. The stand-in decoder
returns the true bits with Gaussian LLRs of mean 10, 14 and 16 after passes 1,
2 and 3, or 1, 2 and 3 in the rows marked weak. Every pass runs through the
model as the block runs it.

The linear rows use 4-, 16- and 64-QAM at 32, 14 and 7 grid units per level
unit. The channel is a straight line in time between two random values, and
the grid has no noise beyond its 8-bit quantization, so the pilot anchors are
exact to within half a grid unit. Their relative error is 0.010, 0.023 and
0.046, since a pilot spans one level unit, which is fewer grid units at the
higher orders. The data cells take their symbols from a stored upload in every
update. Its LLRs carry the sign of the true bit and the magnitude given in the
row label (``L 1`` or ``L 2``) in all six slots, and they are read back through
the a-priori word format. The model
forms ``X`` and ``w`` from them exactly as the block does, so ``X`` is the true
point and ``w`` is ``T(1) = 30`` or ``T(2) = 49``. Pilot cells have
``X = 64 p`` and ``w = 64``. Nothing in these rows forces a symbol or a
weight, and 30/64 is the smallest non-zero weight that the soft-bit table can
give.

3. Results
==========

The anchor error is the RMS distance of the anchors from the channel at their
pilot symbols, relative to the RMS channel. Columns ``Res. p`` and
``Fixed p`` give it for the anchors used in pass ``p`` under each rule, and
``Pilot`` gives it for the pilot anchors of pass 1. The data columns give the
same measure over every data cell for the channel interpolated from the
pass-1 pilot anchors and from the pass-4 anchors of each rule. Both tables
were produced by ``python3 model/doppler_study.py`` from the repository root,
with its default seed 0 and four slots per row. The run takes about 36 s.

.. table:: Relative anchor and channel error

   ==================  ======  =====  ======  ======  ======  =======  =======  =======  ==========  =========  ==========
   Channel             SNR dB  Pilot  Res. 2  Res. 3  Res. 4  Fixed 2  Fixed 3  Fixed 4  Data pilot  Data res.  Data fixed
   ==================  ======  =====  ======  ======  ======  =======  =======  =======  ==========  =========  ==========
   0 Hz                30      0.074  0.039   0.069   0.051   0.020    0.076    0.043    0.059       0.038      0.032
   20 Hz               30      0.077  0.051   0.078   0.059   0.056    0.099    0.070    0.075       0.038      0.053
   40 Hz               30      0.071  0.137   0.153   0.157   0.180    0.191    0.185    0.174       0.082      0.138
   0 Hz                20      0.226  0.108   0.093   0.073   0.065    0.087    0.060    0.182       0.051      0.044
   20 Hz               20      0.232  0.118   0.102   0.080   0.089    0.109    0.083    0.191       0.051      0.061
   40 Hz               20      0.217  0.167   0.162   0.164   0.191    0.193    0.188    0.243       0.089      0.141
   0 Hz                12      0.565  0.403   0.205   0.155   0.333    0.133    0.119    0.457       0.101      0.085
   20 Hz               12      0.580  0.411   0.211   0.158   0.347    0.152    0.132    0.469       0.101      0.094
   40 Hz               12      0.542  0.410   0.234   0.203   0.380    0.212    0.206    0.473       0.121      0.156
   0 Hz, weak          6       1.127  0.953   0.771   0.528   0.861    0.800    0.520    0.913       0.410      0.406
   20 Hz, weak         6       1.156  0.956   0.798   0.568   0.865    0.831    0.575    0.932       0.450      0.463
   40 Hz, weak         6       1.080  0.933   0.688   0.516   0.863    0.726    0.547    0.896       0.447      0.484
   linear 4-QAM, L 1   --      0.010  0.009   0.009   0.009   0.022    0.022    0.022    0.009       0.008      0.017
   linear 4-QAM, L 2   --      0.010  0.009   0.009   0.009   0.007    0.007    0.007    0.009       0.008      0.006
   linear 16-QAM, L 1  --      0.023  0.021   0.021   0.021   0.034    0.034    0.034    0.021       0.018      0.029
   linear 16-QAM, L 2  --      0.023  0.020   0.020   0.020   0.037    0.037    0.037    0.021       0.017      0.030
   linear 64-QAM, L 1  --      0.046  0.041   0.041   0.041   0.042    0.042    0.042    0.041       0.035      0.035
   linear 64-QAM, L 2  --      0.046  0.041   0.041   0.041   0.043    0.043    0.043    0.041       0.035      0.036
   ==================  ======  =====  ======  ======  ======  =======  =======  =======  ==========  =========  ==========

The soft-level rule forms the symbol of the sums from the soft bits, with the
level formula of the datasheet (section 3.6) applied to ``tb`` in place of the
hard bits, and keeps ``w``. The next table gives its anchor error for the
anchors used in passes 2 to 4 (``Soft p``) and its channel error over the data
cells with the pass-4 anchors (``Data soft``), on the same slots as the table
above.

.. table:: Relative anchor and channel error under the soft-level rule

   ==================  ======  ======  ======  ======  =========
   Channel             SNR dB  Soft 2  Soft 3  Soft 4  Data soft
   ==================  ======  ======  ======  ======  =========
   0 Hz                30      0.039   0.061   0.048   0.036
   20 Hz               30      0.051   0.076   0.060   0.036
   40 Hz               30      0.137   0.160   0.162   0.080
   0 Hz                20      0.108   0.087   0.069   0.048
   20 Hz               20      0.118   0.100   0.081   0.050
   40 Hz               20      0.167   0.170   0.168   0.087
   0 Hz                12      0.412   0.205   0.154   0.100
   20 Hz               12      0.421   0.213   0.160   0.101
   40 Hz               12      0.418   0.240   0.207   0.120
   0 Hz, weak          6       0.998   0.830   0.569   0.404
   20 Hz, weak         6       1.014   0.883   0.621   0.439
   40 Hz, weak         6       0.985   0.795   0.575   0.410
   linear 4-QAM, L 1   --      0.528   0.517   0.519   0.572
   linear 4-QAM, L 2   --      0.227   0.233   0.235   0.246
   linear 16-QAM, L 1  --      0.938   0.966   0.975   1.009
   linear 16-QAM, L 2  --      0.310   0.329   0.333   0.337
   linear 64-QAM, L 1  --      1.119   1.190   1.210   1.212
   linear 64-QAM, L 2  --      0.340   0.364   0.368   0.368
   ==================  ======  ======  ======  ======  =========

4. Findings
===========

With a channel linear in time and correct LLR signs, the residual rule leaves
exact anchors in place at every modulation and LLR magnitude. The anchor error
is 0.009, 0.021 and 0.041 at 4-, 16- and 64-QAM in passes 2 to 4 with
``L 1``, against 0.010, 0.023 and 0.046 for the pilot anchors. The data cells
average out part of the grid quantization of the pilots and never move the
anchors. Under the soft-level rule the same LLRs move the anchors in the first
update to 0.528, 0.938 and 1.119 with ``L 1`` and to 0.227, 0.310 and 0.340
with ``L 2``, and later passes do not bring them back. A soft bit of 30 gives
a level of 0.47 of the 4-QAM point, so every data residual reads a channel
about twice the true one.

The fixed-centre rule stays between 0.007 and 0.043 on the linear rows,
because every data weight that the block forms is at least 30/64 and the
weighted centre of an edge region then lies within half a symbol of its
nominal centre. It moves exact anchors at 4-QAM with ``L 1`` (0.022) and at
16-QAM (0.034 and 0.037). At 4-QAM with ``L 2`` it lies below the residual
rule (0.007 against 0.009), since its anchors are floating point and are not
held to the 0.5 grid-unit step of a 10-bit anchor.

In a drifting channel at 20 and 40 Hz, the residual rule gives the lower
channel error over the data cells in every row except 12 dB at 20 Hz
(0.101 against 0.094). At 40 Hz and 30 dB it is 0.082 against 0.138, and 0.174
for pilot anchors alone. At 0 Hz the fixed-centre rule is slightly better in
every row (0.032 against 0.038 at 30 dB, 0.406 against 0.410 in the weak row),
because one residual update carries about a quarter of the neighbouring
anchor's error (the mean interpolation fraction of an edge region), which
later passes remove.

The two symbol rules give the same pass-2 anchors at 30 and 20 dB, where the
pass-1 LLRs are large enough for soft bits of 64 and the soft level equals
``X``. In later passes the hard-symbol rule gives a channel error over the
data cells higher by at most 0.003 at 30, 20 and 12 dB (0.038 against 0.036
at 30 dB and 0 Hz). In the weak rows it gives lower pass-4 anchor errors
(0.528, 0.568 and 0.516 against 0.569, 0.621 and 0.575 at 0, 20 and 40 Hz) but
higher channel errors over the data cells (0.410, 0.450 and 0.447 against
0.404, 0.439 and 0.410). The stand-in decoder's LLRs of mean 1 have 24% wrong
bits. Each wrong decision enters the sums as a full constellation point at its
weight, while the soft level of a doubtful cell lies near zero and adds little
to the residual or to ``D``. At low SNR the hard-symbol rule therefore refines
the channel over the data cells less well than the soft-level rule, by up to
0.037 at 40 Hz.

At 40 Hz and 30 dB both refined anchor sets lie further from the channel at
the pilot symbols than the pilot anchors do (0.157 and 0.185 against 0.071),
as finding R6 describes. They have become the best straight-line fit over
their regions, and the channel error over the data cells, which sets the LLRs,
falls from 0.174 to 0.082 with the residual rule. In the 30 dB rows the
pass-3 anchors of both rules are worse than those of pass 2 (0.069 against
0.039 at 0 Hz with the residual rule), because the stand-in decoder's LLRs
after pass 1 have 1.3% wrong bits, while the pass-1 demapper has almost none at
that SNR. The pass-3 anchor error of the hard-symbol rule is higher than that
of the soft-level rule at 0 and 20 Hz (0.069 and 0.078 against 0.061 and
0.076) and lower at 40 Hz (0.153 against 0.160).
