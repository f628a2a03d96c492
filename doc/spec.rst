.. ===========================================================================
.. spec.rst : teds_demod functional and physical specification
.. ===========================================================================

======================================
teds_demod: Slot Demodulator Datasheet
======================================

1. Description
==============

``teds_demod`` is the turbo-equalizing slot demodulator of the TEDS
base-station baseband ASIC. It is implemented in sky130hd and runs at
83.3 MHz (12.0 ns). The chip has one instance, shared by its four carriers
slot by slot. A slot grid is loaded from the front end, then up to four passes
run over it. Each pass equalizes every cell with a two-branch maximum-ratio
combiner (MRC), sends six LLRs for each data cell to the turbo decoder, and
refines the channel anchors for the next pass from decision-directed residuals.
Between passes the decoder returns a-priori LLRs, from which the soft symbols
of the next pass are formed.

The block is one flat level with five units and nine 512x32 SRAMs.

.. table:: Units

   ================  ===============  ==============================================================
   Unit              Module           Function
   ================  ===============  ==============================================================
   Grid store        ``grid_store``   Writes the slot into four grid RAMs, reads one cell every two
                                      cycles in a pass, forms the pilot anchors at load
   Anchor estimator  ``anchor_est``   Holds anchors and refinement sums, accumulates the weighted
                                      residuals per cell, updates the anchors after each pass
   Soft remapper     ``soft_remap``   Holds the a-priori LLRs, forms the soft symbol and its weight
   MRC equalizer     ``mrc_eq``       Interpolation, MRC, max-log demapper, noise scaling, LLR queue
   Pass sequencer    ``pass_seq``     Slot and pass control, cell issue, upload and reset handshakes
   Register file     ``axi_regs``     AXI4-Lite registers, status and interrupt
   ================  ===============  ==============================================================

Ports and registers are specified in the teds_demod Interface Datasheet.

2. Slot Format
==============

2.1 Grid
--------

A slot has ``NSC`` subcarriers and always 34 symbols. The bandwidth code sets
``NSC`` as the next table shows.

.. table:: Bandwidths

   ====  ==========  =====  =========  ==========  ===========
   Code  Bandwidth   NSC    Cells      Data cells  Pilot cells
   ====  ==========  =====  =========  ==========  ===========
   0     25 kHz      8      272        248         24
   1     50 kHz      16     544        496         48
   2     100 kHz     32     1,088      992         96
   3     150 kHz     48     1,632      1,488       144
   ====  ==========  =====  =========  ==========  ===========

Cells are visited in symbol-major order. Cell ``n`` is at symbol
``t = n / NSC`` and subcarrier ``k = n mod NSC``. Symbols 0, 17 and 33 are
pilot symbols, with pilot index ``j`` = 0, 1 and 2. Every other symbol carries
data. Data cells are numbered ``d`` in the same order, skipping pilot symbols:
``d = (t - 1) NSC + k`` for ``t`` from 1 to 16 and ``d = (t - 2) NSC + k`` for
``t`` from 18 to 32.

2.2 Pilot Values
----------------

Every pilot is a QPSK point ``p = pI + i pQ`` with ``pI, pQ`` in {+1, -1}.
The bits come from PRBS9 (x^9 + x^5 + 1). The register ``r[8:0]`` starts at
all ones, and each step outputs ``c = r[8] ^ r[4]`` and shifts
``r = {r[7:0], c}``. The outputs are numbered ``c[0], c[1], ...``. The pilot
at pilot index ``j`` and subcarrier ``k`` uses ``c[2(48 j + k)]`` for ``pI``
and ``c[2(48 j + k) + 1]`` for ``pQ``. A bit of 0 gives +1 and a bit of 1
gives -1. The table does not depend on the bandwidth.

2.3 Constellations and Bit Mapping
----------------------------------

Each dimension is Gray-mapped pulse-amplitude modulation on odd integer levels.
Bit ``b0`` is the sign (0 gives a positive level). The next table gives the
magnitude for the other bits. The I dimension carries bits 0 to 2 of the cell
and the Q dimension bits 3 to 5, in the order ``b0, b1, b2``.

.. table:: Level magnitude by modulation

   ========  ===========  ====================================================
   Code      Modulation   Magnitude
   ========  ===========  ====================================================
   0         4-QAM        1
   1         16-QAM       ``b1`` = 0: 1, ``b1`` = 1: 3
   2         64-QAM       (b1, b2) = (0, 1): 1, (0, 0): 3, (1, 0): 5, (1, 1): 7
   ========  ===========  ====================================================

Code 3 is reserved and is treated as 64-QAM. An LLR is ``log P(b = 0) / P(b = 1)``,
so a positive LLR favours bit 0.

3. Numerics
===========

Every operation is on two's complement integers and is exact unless a shift or
saturation is stated. ``>>>`` is an arithmetic right shift (floor division by
a power of two). ``sat_n(x)`` clamps ``x`` to ``[-2^(n-1), 2^(n-1) - 1]``.

3.1 Word Formats
----------------

The channel-estimate precision ``CHEST_WIDTH`` (``CW``) is a parameter of the
RTL, accepted from 10 to 14. ``F = CW - 9`` is the number of fractional bits
of a channel estimate. The table lists the formats.

.. table:: Word formats

   ==============================  ===================  ==========================
   Quantity                        Width                Scale
   ==============================  ===================  ==========================
   Grid sample ``y`` (I or Q)      8 bits signed        grid units
   Anchor ``a`` (I or Q)           CW bits signed       2^F per grid unit
   Interpolated channel ``h``      CW + 1 bits signed   2^F per grid unit
   A-priori LLR                    5 bits signed        LLR units
   Output LLR                      6 bits signed        saturated to [-31, 31]
   Soft bit ``tb``                 8 bits signed        64 = certain
   Hard symbol ``X`` (I or Q)      10 bits signed       64 per level unit
   Weight ``w``                    7 bits unsigned      64 = full weight
   Residual sum ``N`` (I or Q)     12 bits signed       saturating
   Weight sum ``D``                16 bits unsigned     saturating at 65,535
   ==============================  ===================  ==========================

3.2 Pilot Anchors
-----------------

At load, each pilot cell gives one anchor per branch ``b``:

| ``qI = yI pI + yQ pQ``, ``qQ = yQ pI - yI pQ``
| ``a = q << (CW - 10)``

``q`` is ``y`` times the conjugate pilot, which is twice the channel, so the
shift places the anchor at ``2^F`` per grid unit.

3.3 Interpolation in Time
-------------------------

A cell at symbol ``t`` uses a left anchor ``l``, a right anchor ``r`` and a
fraction ``f`` out of 256:

* ``t`` from 0 to 16: ``l = 0``, ``r = 1``, ``f = (256 t + 8) / 17`` (integer division)
* ``t`` from 17 to 33: ``l = 1``, ``r = 2``, ``f = 16 (t - 17)``

Then, for each branch and each of I and Q,
``h = a_l + (((a_r - a_l) f) >>> 8)``.

3.4 Maximum-Ratio Combining
---------------------------

For branch ``b``, ``z_b = conj(h_b) y_b`` (``zI = hI yI + hQ yQ``,
``zQ = hI yQ - hQ yI``). Then ``z = z_0 + z_1``,
``rho = hI0^2 + hQ0^2 + hI1^2 + hQ1^2`` and ``rho_s = rho >>> F``.
The three-product complex multiply (Architectures for Computing the Discrete
Fourier Transform, section on complex multiplication) may be used, since it
gives the same integers.

3.5 Max-Log Demapper and Noise Scaling
--------------------------------------

For each dimension, ``x`` is ``zI`` or ``zQ``, and the demapper compares it
with multiples of ``rho_s`` without any division:

.. table:: Demapper

   ==========  ================  ======================  ====================================
   Modulation  lambda0           lambda1                 lambda2
   ==========  ================  ======================  ====================================
   4-QAM       ``x``             not used                not used
   16-QAM      ``x``             ``2 rho_s - |x|``       not used
   64-QAM      ``x``             ``4 rho_s - |x|``       ``2 rho_s - | |x| - 4 rho_s |``
   ==========  ================  ======================  ====================================

Each used value becomes an output LLR
``L = sat_[-31,31]((lambda x SCALE) >>> SHIFT)``, where ``SCALE`` (8 bits,
unsigned) and ``SHIFT`` (0 to 31) come from the carrier's configuration.
The saturation is symmetric, to [-31, 31]. LLR slot ``i`` of the output word
holds bit ``i`` of the cell (I ``b0``, ``b1``, ``b2`` in slots 0 to 2, Q in
slots 3 to 5). Slots that the modulation does not use are 0.

3.6 Soft Remapper
-----------------

The soft symbol of a cell is a hard symbol ``X``, the point that the LLR signs
decide, together with a weight ``w`` that gives its reliability. A data cell
forms it from six input LLRs ``l_i``. In pass 1 they are the cell's own output
LLRs clamped to [-16, 15]. In later passes they are the a-priori LLRs stored
from the decoder's upload. Slots that the modulation does not use are ignored,
whatever they hold.

Each LLR gives a hard bit ``d_i``, which is +64 if ``l_i >= 0`` and -64
otherwise. With ``(d0, d1, d2)`` the hard bits of one dimension (slots 0 to 2
for I, 3 to 5 for Q), that component of the hard symbol is:

* 4-QAM: ``X = d0``
* 16-QAM: ``X = (d0 (128 - d1)) >>> 6``
* 64-QAM: ``m = 256 - 2 d1 + ((d1 d2) >>> 6)``, ``X = (d0 m) >>> 6``

``X`` is 64 times the level of section 2.3 that the hard bits select, so
``|X|`` is 64, 192, 320 or 448.

Each LLR also gives a soft bit ``tb_i = T(l_i)``. ``T`` is odd and
``T(l) = round(64 tanh(l / 2))``:

.. table:: Soft-bit table T(l) for l = 0 to 16

   ==  ==  ==  ==  ==  ==  ====================
   0   1   2   3   4   5   6 to 16
   ==  ==  ==  ==  ==  ==  ====================
   0   30  49  58  62  63  64
   ==  ==  ==  ==  ==  ==  ====================

The weight ``w`` is the smallest ``|tb_i|`` over the slots that the modulation
uses (4-QAM: 0 and 3; 16-QAM: 0, 1, 3 and 4; 64-QAM: all six). A zero LLR
counts as bit 0 in ``X`` and gives ``w = 0``, so its cell adds nothing to the
sums. A pilot cell has ``X = 64 p`` and ``w = 64``.

3.7 Residual Sums
-----------------

Every cell of a pass, pilots included, adds to the sums of its region ``j``
(symbols 0 to 8 give 0, 9 to 25 give 1, 26 to 33 give 2) at its subcarrier.
The sums hold the weighted residual of the pass's own channel estimate against
the symbol that the LLR signs decide, so an anchor that is already right
receives no correction whatever the weights. For branch ``b``, with ``h_b`` the
cell's interpolated channel:

| ``u = h_b X`` (complex), ``r = sat_(CW+2)((y_b << F) - (u >>> 6))`` per component
| ``v = conj(X) r`` (``vI = XI rI + XQ rQ``, ``vQ = XI rQ - XQ rI``)
| ``c_b = (w v + 2^(11 + F - G)) >>> (12 + F - G)`` per component
| ``dw = (w (XI^2 + XQ^2)) >>> 14``

The residual is taken against ``X`` and not against a level formed from the
soft bits, because weak LLRs shrink such a level towards zero and an exact
anchor would then see a residual and be moved. A doubtful cell is held back by
its weight alone.

``G`` is 1 for 4-QAM, 0 for 16-QAM and -1 for 64-QAM (the reserved code
follows 64-QAM), so that the sums keep a similar range at every modulation.
``c_b`` is rounded to nearest, because a floor would bias every cell by half an
LSB and move exact anchors at low weight. The sums are updated in cell order:
``N_b = sat_12(N_b + c_b)`` per component for each branch, and
``D = min(D + dw, 65535)`` once per cell. ``D`` is shared by both branches.
Operations on complex values apply to I and Q separately.

3.8 Anchor Update
-----------------

After the last cell of a pass, every anchor ``(k, j, b)`` with ``k < NSC`` is
updated from its sums. If ``D`` is below ``max(WEIGHT_FLOOR, 1)`` the anchor
keeps its value. Otherwise, with ``e`` the position of the leading one of ``D``
(0 to 15) and ``m8`` the eight bits below it
(``m8 = ((D << (15 - e)) >> 7) mod 256``):

| ``R = (65536 + ((256 + m8) >> 1)) / (256 + m8)`` (integer division, 128 to 256)
| ``s = e + 4 + G - F``
| ``delta = (N R) >>> s`` if ``s >= 0``, else ``(N R) << -s``
| ``a = sat_CW(a + delta)`` per component

All sums are then cleared. The mean residual of a region is added to its own
anchor, with no extrapolation. When the channel is linear in time and the
anchors are exact, every residual is zero apart from noise, rounding and wrong
decisions, so the update leaves the anchors in place whatever the weights
(Anchor Refinement Study, section 2).

Note that the upload after pass ``p`` first changes the LLRs of pass ``p + 2``,
because pass ``p + 1`` forms its LLRs with anchors refined from pass ``p``'s own
soft symbols or uploads. The upload after the last pass is never used.

4. Operation
============

4.1 Slot Sequence
-----------------

A slot goes through load, up to four passes and the upload that answers each
pass. Only one slot is held at a time.

1. Load. The first transfer on ``fe_`` while the block is idle starts a slot.
   It must carry ``fe_first``. The carrier's configuration is copied from the
   register file in that cycle, together with ``WEIGHT_FLOOR``, and holds for
   the whole slot. Cell ``n`` is
   written to grid RAM ``n[10:9]`` at word ``n[8:0]``. Each pilot cell writes
   the two pilot anchors of its subcarrier, and because the anchor RAM has one
   write port, a pilot transfer is followed by one cycle with ``fe_ready`` low.
   A 150 kHz load with the front end always valid takes 1,776 cycles. The
   refinement sums are cleared during the load. The load ends with the
   ``fe_last`` transfer.
2. Pass ``p`` (1 to ``P``). Every cell is issued, pilots included, one every
   two cycles. Data cells send six LLRs to the decoder in one transfer on
   ``llr_``, and every cell adds to the residual sums (section 3.7).
3. Anchor update. After the last cell's sums are written, the update of
   section 3.8 runs subcarrier by subcarrier.
4. Upload. When the update has ended, ``apri_ready`` rises, and the decoder
   answers the pass with one transfer sequence ending in ``apri_last``. A
   continue sequence holds exactly one word for each data cell in order ``d``
   and has ``apri_stop`` low on its last word. A stop sequence has
   ``apri_stop`` high on its last word and may be a single word. ``apri_stop``
   is read only on the word that carries ``apri_last``.

The slot ends after the upload that follows pass ``P``, after a stop sequence,
or after an upload error (section 4.3). Every pass, the last one included, is
answered by an upload, so the block and the decoder always agree on where a
slot ends. The words of the last upload and of a stop sequence are accepted
and not used.

4.2 Issue Schedule
------------------

The issue schedule is fixed from port events, so the latency can be measured at
the ports. Edges are rising edges of ``clk``. Let ``E`` be the edge at which
the ``fe_last`` transfer (for pass 1) or the ``apri_last`` transfer of a
continue sequence (for later passes) is taken. Cell 0 of the pass is issued at
edge ``E + 4``, which is the edge at which its grid read address is captured.
While ``llr_ready`` stays high, cell ``n`` is issued at edge ``E + 4 + 2n``.

The LLRs of a data cell are presented on ``llr_`` (``llr_valid`` high and
sampled at an edge) at most 10 edges after its issue edge, with ``llr_ready``
high. The LLR queue holds eight cells. A cell is issued only when the queue has
room for it and every cell already in flight, so ``llr_ready`` low stops issue
and nothing else. After a transfer the queue presents its next word at the
next edge. A word taken at edge ``e`` frees its entry for a cell issued at
edge ``e + 2``. Backpressure never changes the LLR values or their order.

``apri_ready`` is first sampled high one edge after the last anchor write of
the update. The pass length is counted from the issue edge of cell 0 to that
edge.

4.3 Dropped Slots and Errors
----------------------------

A slot is dropped (consumed up to ``fe_last`` and not processed) when its
carrier's enable bit is clear at the first cell, or when the number of cells up
to ``fe_last`` differs from ``34 NSC``. Both set a status bit and increment
``DROP_COUNT``. Cells beyond ``34 NSC`` are not written. The pilot half-rate
rule of section 4.1 applies to a dropped slot too. A transfer without
``fe_first`` while the block is idle is discarded and sets ``FRAME_ERR``.

A continue sequence whose length is not the data-cell count sets ``APRI_ERR``
and ends the slot with no further pass. The length of the upload after pass
``P`` is not checked, and the slot ends with ``SLOT_DONE``.

4.4 Core Reset and the Decoder Exchange
---------------------------------------

The decoder is not reset with the core, so after a core reset it may still hold
part of an LLR stream or an upload. ``llr_abort`` is high from core reset until
``apri_abort_ack`` is sampled high after the reset has ended. While it is high,
``fe_ready`` and ``llr_valid`` are low and ``apri_ready`` is high, and every
word on ``apri_`` is discarded. The decoder must drop its exchange with the
block, stop uploading, and then assert ``apri_abort_ack``.

``apri_abort_ack`` is sampled from the first edge at which the core is out of
reset, and ``apri_ready`` is high with ``llr_abort`` from the second. The
decoder holds ``apri_abort_ack`` high until it samples ``llr_abort`` low, so a
pulse given while the core is still in reset is not seen. ``llr_abort`` is
sampled low from the second edge after the edge that samples
``apri_abort_ack`` high, and ``ABORT`` follows it.

5. Pipeline
===========

Cycle 0 is the edge at which the grid RAM captures a cell's address. SRAM read
data arrives after the falling edge, so each RAM output is registered at the
next rising edge with no logic in between. Two-cycle issue lets one multiplier
serve both branches in alternate cycles.

.. table:: Pipeline stages

   =======  ====================================================================
   Cycle    Work
   =======  ====================================================================
   0        Grid, a-priori and branch-0 anchor reads captured
   1        Read data registered; branch-1 anchor reads; soft bits from a-priori LLRs
   2 to 3   Interpolation, one branch a cycle
   3 to 6   Conjugate products and ``|h|^2``, one branch a cycle
   7        ``z`` and ``rho``
   8        Demapper
   9        Noise scaling, saturation and LLR queue write
   10       LLRs presented on ``llr_``
   =======  ====================================================================

The residual sums are read on sums RAM port 1, added and written back on port
0. At 25 kHz the same subcarrier and region return every eight cells, which is
16 cycles, so the read-to-write loop is shorter than 16 cycles and needs no
bypass.

6. Clocks, Resets and Modes
===========================

6.1 Clocks
----------

The block has one clock input. ``aclk`` is derived from it by the clock gate
``u_aclk_gate``, whose enable is ``aclk_phase`` registered once on ``clk``.
The clocks are listed in the next table.

.. table:: Clocks

   =========  ======================================  ==============  ===============================
   Clock      Source                                  Period (func)   Period (shift)
   =========  ======================================  ==============  ===============================
   ``clk``    port ``clk``, south-west corner         12.0 ns         50.0 ns
   ``aclk``   ``u_aclk_gate`` output, edges 1 2 5     24.0 ns         not defined, the gate is open
   =========  ======================================  ==============  ===============================

``aclk`` shares the ``clk`` tree and is timed against it with no synchronizer.
Its phase follows the chip's divider through any reset, because the block has
no divider of its own. A ``clk`` edge is an ``aclk`` edge exactly when
``aclk_phase`` was sampled high at the previous ``clk`` edge.

The other clock gates save power and define no clock. Each is a
``clock_gate`` with ``test_mode`` on its test enable, so every one is open in
shift, and no register or macro pin sees two gates in series. The gates are
listed in the next table. An enable acts on the ``clk`` edge that follows it,
exactly as a load enable would.

.. table:: Power clock gates

   ==================================  ============================================  ==========================================================
   Gate                                Sinks                                         Enable
   ==================================  ============================================  ==========================================================
   ``u_pipe_gate``                     pass pipeline of ``mrc_eq``                   a pass runs, or the core is in reset (registered)
   ``u_grid_store.u_pilot_gate``       pilot sample registers                        a pilot cell is written to the grid
   ``u_anchor_est.u_update_gate``      anchor update datapath, anchor write          an update is pending or running (registered), or a pilot
                                       register                                      anchor is written
   ``u_port0_gate``, ``u_port1_gate``  ``clk0`` and ``clk1`` of each SRAM            the port's select for this edge or the previous one, or
   in each ``sram_512x32``                                                           the core is in reset
   ==================================  ============================================  ==========================================================

6.2 Resets
----------

``rst_n`` resets the core and ``s_axi_aresetn`` resets the AXI interface and
register file. Neither reaches the other's logic. Each passes a two-stage
synchronizer on its own clock, and every flop of the domain uses the
synchronizer output as a synchronous reset. Assertion and release are both
synchronous, so a domain clears at one edge and the other domain, which samples
it on the same clock tree, never captures a partly cleared word. The minimum
reset lengths (4 ``clk`` cycles for ``rst_n``, 4 ``aclk`` cycles for
``s_axi_aresetn``) cover the two synchronizer stages and one cycle with the
domain held in reset. The behaviour of each reset alone is given in the
Interface Datasheet, section 2.

6.3 Modes
---------

The two modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1). Every flop is a scan flop, in eight
chains from ``scan_in[i]`` to ``scan_out[i]`` balanced to one flop and
stitched by placement. In test mode the reset synchronizers are bypassed and
every clock gate is open. No chain ends on a synchronizer's first stage.

7. Memories
===========

All nine memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind the wrapper
``sram_512x32``. Port 0 reads and writes, port 1 only reads. Seven macros use
port 0 alone, and their port-1 pins are tied off inside the wrapper. The
contents are listed in the next table.

.. table:: Memories

   ===============================  ===============================================  ===========  ===========
   Instances                        Word                                             Words used   Ports
   ===============================  ===============================================  ===========  ===========
   ``u_grid_ram0`` to ``3``         ``{y1Q, y1I, y0Q, y0I}`` of cell ``n``           1,632        0
   ``u_apri_ram0`` to ``2``         six 5-bit a-priori LLRs of data cell ``d``       1,488        0
   ``u_anchor_ram``                 anchor I and Q, ``CW`` bits each                 288          0 and 1
   ``u_sums_ram``                   residual sums of one branch, half of ``D``       288          0 and 1
   ===============================  ===============================================  ===========  ===========

Each clocked port has its own clock gate in the wrapper, and the gate alone
drives the macro's clock pin. The macro samples its select on the rising edge
and keeps the selected row open while the clock is low, so a port clock may
stop only after an edge at which the port was deselected. The gate therefore
passes the edge of every access and the edge after it. The flop that holds
the previous select has no reset, and the gate stays open while the core is
in reset, so a reset in mid-access and power-up also end on a deselected
edge. Read data is unknown after every rising edge, selected or not, and no
logic uses it outside the cycle after a read.

8. Timing Budget
================

The slow corner is ss, 1.60 V, 100 C, and hold is also checked at ff. The flop
figures below were read with OpenSTA from the ss_100C_1v60 Liberty for
``sdfxtp_1`` with a 10 fF load and a 0.3 ns clock slew. The next table gives
what a register-to-register path has left.

.. table:: Register-to-register budget at ss

   ==================================================  ========
   Item                                                ns
   ==================================================  ========
   Period                                              12.00
   Setup uncertainty                                   -0.36
   Clock OCV, 5% on about 2 ns of uncommon tree        -0.10
   Scan flop clock-to-Q (0.61) and setup (0.49)        -1.10
   Data derate, 5% of the remaining path               -0.52
   Logic and wire                                      9.92
   ==================================================  ========

An SRAM read starts at the falling edge (6.0 ns). The macro has a typical view
only, which is derated by 10%, and kit cells at ss are about twice as slow as
at tt, so 1.1 ns is budgeted for the read and about 4.0 ns is left to the
capture flop. Only a buffer may sit between a RAM output and its capture flop.

The port budgets (input and output delays from the mean clock arrival at the
port registers) are 4.8 ns on ``fe_``, 4.2 ns on ``llr_`` and ``apri_``,
12.0 ns on ``s_axi_`` and ``irq`` against ``aclk``, 6.0 ns on ``aclk_phase``
and 20.0 ns on the scan ports in shift mode. A port path therefore has 6.7 ns
(``fe_``) or 7.3 ns (decoder) of logic and wire between the pin and its flop,
which is why every port is registered at its pin.

9. Floorplan and Clocking
=========================

9.1 Outline
-----------

The outline is a rectangle of about 1.6:1, wide east-west, fixed at RTL freeze.
Starting utilization is the floorplan tool's figure: the area of every
instance at the start of placement (scan netlist, taps and macros) over the
core area. The next table gives the measured areas of the current RTL and
the outline they give at 45% (floorplan check, run r31).

.. table:: Outline

   ===============================  ==============  =======================================
   Item                             Area mm2        Source
   ===============================  ==============  =======================================
   Scan netlist and taps            0.396           synthesis and scan swap (51,701 cells),
                                                    one tap per 28 um of row outside the
                                                    macros
   Macros                           2.561           nine macros of 683.1 um by 416.5 um
   Core at 45%                      6.575           3,248.98 um by 2,023.68 um
   Die                              6.727           3,273.82 um by 2,054.72 um (1.59:1)
   ===============================  ==============  =======================================

The taps follow the free area, so they are counted on the core being sized
(1.64% of the area outside the macros), not as a share of the cell area.
Macros cover 39% of the core, and the standard cells fill about 10% of the
area left to them. The die keeps 12 um or more outside the core on every edge
for the tie-off routes to the outer rows' port-1 pins. The core height is
rounded to whole rows so that the top edges of the macros on both core edges
lie near the routing offset above a multiple of 6.9 um.

An earlier reading counted only standard cells over the core outside the
macros. At 45% of that measure the logic sat in channels of 100 to 150 um
between three macro rows, and no core size from 45% down to 34% reached
global routing without overflow (Run Table, runs r02, r06 and r07).

9.2 Macro Placement
-------------------

The macros follow the data flow from west to east, as the next table shows.

.. table:: Macro placement

   ===================================================  ==================================  ===========
   Place                                                Macros                              Orientation
   ===================================================  ==================================  ===========
   North row, flush with the north core edge, from      ``u_grid_ram0`` to ``u_grid_ram3``  R0
   60 um east of the west core edge, 60 um gaps         from west to east
   South row, flush with the south core edge, packed    ``u_apri_ram0`` to ``u_apri_ram2``  MX
   to the east core edge, 60 um gaps                    from west to east
   Middle of the band, 80 um channel between them       ``u_anchor_ram``, ``u_sums_ram``    R0
   ===================================================  ==================================  ===========

Port 0 of each macro faces the band (south face for the north row, north face
for the south row), so data, mask and address pins face the logic. The band
between the rows is about 1.2 mm high and holds one contiguous logic region:
the grid write path at its west end beside the front-end pins, the MRC and
demapper east of the centre pair, and the LLR queue and a-priori skid buffer at
the east end beside the decoder pins. The register file sits above the open
span of the south edge west of the south row. The strip east of the north row
is closed to placement, so that no sink lies farther from the clock entry than
the north-east macro. The 60 um gaps in the rows get soft blockages and are
left to routing and repair buffers. A soft blockage also covers the band
between the centre pair and the north row, 60 um clear of both faces, so
that the placer cannot split the MRC logic across the anchor RAM, whose
nets would then detour round it. The placement density target is 0.55, so
the logic stays compact beside the macros it serves.

9.3 Pins
--------

The next table gives the pin sides. Side pins are on met3, south pins
alternate between met2 and met4.

.. table:: Pin sides

   ==============================  =====  =====================================================
   Pins                            Edge   Span
   ==============================  =====  =====================================================
   ``clk``, ``rst_n``,             South  5 to 60 um from the west core edge
   ``aclk_phase``
   ``s_axi_*``, ``irq``            South  from 70 um to 10 um short of the south row
   ``scan_*``, ``test_mode``       West   beside the south row's height
   ``fe_*``                        West   beside the band, 20 um clear of both rows
   ``apri_*``                      East   450 to 655 um above the south core edge
   ``llr_*``                       East   665 to 900 um above the south core edge
   ==============================  =====  =====================================================

The decoder pins are in the lower half of the band, near the clock trunk, so
that the port registers are clocked with the rest. Signals route on met1 to
met4. met5 carries the chip's power straps.

9.4 Clock Tree
--------------

The clock enters at the south-west corner and must reach every register and
macro clock pin within 3.5 ns at ss, with a skew of 0.6 ns or less, at every
corner and mode. The farthest sinks are the clock pin and capture registers
of ``u_grid_ram3`` and the decoder port registers, about 4 mm from the entry.
The capture registers run on the free clock, so no clock gate lies on the
far register paths. The port gate of ``u_grid_ram3`` stands in place of the
leaf buffer that its clock pin had, and it is 0.05 to 0.1 ns slower at ss.

A trunk of ``buf_16`` stages 1.5 mm apart runs north from the entry to the
lower channel of the band and east along it on met3. A stage costs 0.6 to
0.8 ns at ss because the buffer's own delay dominates, and ``buf_16`` is about
13% faster than ``clkbuf_16`` into the same load. A stage's input net carries
only the wire from the stage before and the stage's buffers: the trunk buffer
that drives the next stage, and the branch buffers (``buf_16``), each of which
drives up to eight taps of the stage's segment in their order along the
trunk. No clock net thus carries a whole segment's taps, which would give its
loads a slow edge at ss. Taps on the branches each serve
a 300 um square of the core and drive one level of ``clkbuf_16`` leaf
buffers, one for each cluster of up to 32 registers. Each SRAM clock pin is
driven by its port gate, which stands beside the pin and hangs on the tap in
place of a leaf buffer. The register clock gates are copied once for each
cluster of up to 8 gated registers, and each copy acts as its cluster's leaf.
The AXI clock gate stays whole because the constraints name its pin. Early taps are
padded with delay cells only where their earliest pin is more than 0.35 ns
before the latest. The padding is chosen on placement estimates after the
tree is built and chosen again on the global route, whose delays follow the
extracted ones much more closely from tap to tap. The closing ECO levels the
taps once more on the extracted wires, where it may swap a delay cell for
another or add one, and the ECO revision's rounds, whose netlist is frozen,
only swap them.

The leaves and gate copies are sized for a register clock-pin slew of at most
150 ps at the typical corner, and the port registers stay within 0.5 ns of
their mean arrival. The routed tree of the base revision measured 2.998 ns
of insertion delay and 0.515 ns of skew at ss, 0.649 ns of slew on its own
nets at ss, 147 ps of clock-pin slew at tt and 282 ps of port-register
spread (Run Table, run r31).

9.5 Power Grid
--------------

The grid uses met1 rails, met4 vertical straps (1.6 um every 54.28 um) and met5
horizontal straps (1.6 um every 27.2 um). The met4 straps and their via stacks
are kept sparse because they take tracks from the channels. The
met5 straps are the block's supply pins (``VDD`` and ``VSS``, which join
the cells' ``VPWR`` and ``VGND``), and the SRAM supplies (``vccd1`` and
``vssd1``) connect to the straps over them. Static IR
drop is analysed with 4 mW for each SRAM against 3% per rail.

10. Verification
================

The bit-exact Python model (model/) writes the testbench vectors into
tests/cases/. The self-checking testbench is written from this specification
and the Interface Datasheet and checks every LLR word, handshake and register
from the ports. Its runs cover every modulation and bandwidth, backpressure on
both decoder interfaces, the decoder's stop, dropped slots, each reset alone in
mid-traffic, the release of ``rst_n`` in each phase of ``aclk_phase``, the
resets at their minimum length, and one sustained 150 kHz 64-QAM workload of
four passes that prints ``pass_cycles`` and ``llr_latency`` and gives the
activity for power.
