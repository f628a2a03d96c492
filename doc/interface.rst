.. ===========================================================================
.. interface.rst : teds_demod ports, registers and transfer rules
.. ===========================================================================

==================================
teds_demod: Interface Datasheet
==================================

1. Ports
========

Every output comes from a flop, except that ``fe_ready`` and ``apri_ready``
are their flops gated by the core's synchronized reset, so that they are low
from the edge at which the core enters reset. Every input reaches a flop
through at most a buffer, with three exceptions. The ready inputs of the interfaces on which the
block is the source (``llr_ready``, ``s_axi_bready``, ``s_axi_rready``) drive
the load enables of their output flops. ``scan_en`` and ``test_mode`` drive the
scan network. ``fe_valid``, ``fe_first``, ``fe_last``, ``apri_valid`` and
``apri_last`` also reach the ``fe_ready`` and ``apri_ready`` flops through two
gates, because ready must be low in the cycle after a pilot, ``fe_last`` or
``apri_last`` transfer. Each of them has its own pin flop as well. Budgets count from the mean clock arrival at the port
registers.

The ports are listed by interface in the next table.

.. table:: Ports

   ====================  ===  =====  ===================  =======  =========  ==============================================
   Port                  Dir  Width  Edge                 Clock    Budget ns  Function
   ====================  ===  =====  ===================  =======  =========  ==============================================
   ``clk``               in   1      south-west corner    --       --         core clock, 12.0 ns
   ``rst_n``             in   1      south-west corner    async    --         core reset, active low
   ``aclk_phase``        in   1      south-west corner    clk      6.0 in     phase of the chip's AXI clock divider
   ``fe_valid``          in   1      west                 clk      4.8        grid cell valid
   ``fe_ready``          out  1      west                 clk      4.8        grid cell accepted
   ``fe_data``           in   32     west                 clk      4.8        ``{y1Q, y1I, y0Q, y0I}``, 8 bits each
   ``fe_first``          in   1      west                 clk      4.8        first cell of a slot
   ``fe_last``           in   1      west                 clk      4.8        last cell of a slot
   ``fe_carrier``        in   2      west                 clk      4.8        carrier, read with ``fe_first``
   ``llr_valid``         out  1      east                 clk      4.2        LLR word valid
   ``llr_ready``         in   1      east                 clk      4.2        decoder takes the word
   ``llr_data``          out  36     east                 clk      4.2        LLR slot ``i`` in bits ``[6i+5:6i]``
   ``llr_last``          out  1      east                 clk      4.2        last data cell of the pass
   ``llr_carrier``       out  2      east                 clk      4.2        carrier of the slot
   ``llr_pass``          out  2      east                 clk      4.2        pass number minus one
   ``llr_abort``         out  1      east                 clk      4.2        exchange dropped by a core reset
   ``apri_valid``        in   1      east                 clk      4.2        a-priori word valid
   ``apri_ready``        out  1      east                 clk      4.2        block takes the word
   ``apri_data``         in   30     east                 clk      4.2        LLR slot ``i`` in bits ``[5i+4:5i]``
   ``apri_last``         in   1      east                 clk      4.2        last word of the sequence
   ``apri_stop``         in   1      east                 clk      4.2        stop, read with ``apri_last``
   ``apri_abort_ack``    in   1      east                 clk      4.2        decoder has dropped the old exchange
   ``s_axi_aresetn``     in   1      south, east span     aclk     12.0       AXI reset, active low
   ``s_axi_aw*``         --   --     south, east span     aclk     12.0       ``awvalid``, ``awready``, ``awaddr[7:0]``
   ``s_axi_w*``          --   --     south, east span     aclk     12.0       ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
   ``s_axi_b*``          --   --     south, east span     aclk     12.0       ``bvalid``, ``bready``, ``bresp[1:0]``
   ``s_axi_ar*``         --   --     south, east span     aclk     12.0       ``arvalid``, ``arready``, ``araddr[7:0]``
   ``s_axi_r*``          --   --     south, east span     aclk     12.0       ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   ``irq``               out  1      south, east span     aclk     12.0 out   interrupt, active high, level
   ``test_mode``         in   1      west, south end      static   --         test mode
   ``scan_en``           in   1      west, south end      clk      20.0       scan shift enable
   ``scan_in``           in   8      west, south end      clk      20.0       scan chain inputs
   ``scan_out``          out  8      west, south end      clk      20.0       scan chain outputs
   ====================  ===  =====  ===================  =======  =========  ==============================================

2. Clocks and Resets
====================

``aclk`` is ``clk`` gated by ``aclk_phase``. The input is registered once on
``clk`` (no reset) and enables the clock gate, so a ``clk`` rising edge is an
``aclk`` rising edge exactly when ``aclk_phase`` was sampled high at the
previous ``clk`` edge. The chip's divider drives ``aclk_phase`` high in
alternate cycles, giving a 24.0 ns ``aclk`` with a 6.0 ns high phase. The AXI
side is timed against ``clk`` with no synchronizer.

Both resets are active low. Each is sampled by a two-stage synchronizer on its
own clock and asserted and released synchronously, so every flop of a domain
clears at the same edge and the other domain never samples a partly cleared
state. In ``test_mode`` the synchronizers are bypassed.

.. table:: Resets

   =================  ==========  ===============  ======================================================
   Reset              Clock       Minimum low      Clears
   =================  ==========  ===============  ======================================================
   ``rst_n``          ``clk``     4 clk cycles     grid store, anchor estimator, soft remapper, equalizer,
                                                   sequencer and core-owned status fields
   ``s_axi_aresetn``  ``aclk``    4 aclk cycles    AXI interface and register file
   =================  ==========  ===============  ======================================================

A domain is in reset at every edge at which its second synchronizer stage
holds the reset, so a reset pin first sampled low at edge ``e`` puts the domain
in reset at edge ``e + 2``. A transfer at edge ``e + 1`` may be taken and then
lost. A core reset does not touch the register file or an AXI transfer in
flight.
Core-owned status fields read as their reset values from the edge at which the
core enters reset until it leaves it. An AXI reset does not disturb a slot in
progress, because the configuration was copied at slot start. It clears the
carrier enables, so the next slot is dropped until software enables its
carrier again. ``fe_ready`` stays low until both domains are out of reset and
``llr_abort`` is low. No port accepts a transfer while the logic behind it is
in reset.

3. Transfers
============

3.1 Front End
-------------

A transfer is taken at an edge where ``fe_valid`` and ``fe_ready`` are both
high. ``fe_ready`` is high while the block is idle or loading, except in the
cycle after a pilot transfer and from the ``fe_last`` transfer until the slot
ends. After the transfer that ends a slot (the ``fe_last`` of a dropped slot,
or the ``apri_last`` of the upload that ends it), ``fe_ready`` is low at the
next edge and high from the second. ``fe_first`` is read only on the transfer
that starts a slot and is ignored during a load. Slot sequencing is given in
the teds_demod Slot Demodulator Datasheet, section 4.

3.2 LLR Output
--------------

``llr_valid`` stays high with stable ``llr_data``, ``llr_last``,
``llr_carrier`` and ``llr_pass`` until an edge where ``llr_ready`` is high.
``llr_ready`` may depend on ``llr_valid``. There is one word for each data cell,
in order ``d``.

3.3 A-Priori Input
------------------

``apri_ready`` is high from one edge after the last anchor write of a pass
until the ``apri_last`` transfer, and while ``llr_abort`` is high after the
core has left reset (from the second edge at which the core is out of reset,
Slot Demodulator Datasheet, section 4.4). It is low otherwise, and always low
while the core is in reset. Words of a continue sequence are stored for data
cells 0, 1, ... in order.

3.4 AXI4-Lite
-------------

The register file is an AXI4-Lite slave with 8-bit byte addresses and 32-bit
data. Address bits 1:0 are ignored. One write and one read are handled at a
time, and a write takes its address and data in any order. Each request channel
has a registered ready and a one-entry skid buffer. A read waits while a write
with both its address and data accepted is pending, so a write and a read
accepted at the same edge return the new value. A read that follows a
write's response returns the written value (for a ``STATUS`` clear, unless the
core sets the bit again). ``s_axi_wstrb`` selects the
bytes written, and a ``STATUS`` write with ``s_axi_wstrb[0]`` low clears
nothing. Every response is OKAY. Unmapped and read-only addresses read 0 or
their value and ignore writes. ``s_axi_rdata`` is unknown until the first read
and must be judged only while ``s_axi_rvalid`` is high.

4. Registers
============

The register map is in the next table. Fields not listed read 0.

.. table:: Register map

   =======  ================  =====  ======  ===========  =========================================================
   Address  Name              Bits   Access  Reset        Function
   =======  ================  =====  ======  ===========  =========================================================
   0x00     ``ID``            31:0   RO      0x7ED5_0100  block identifier and revision
   0x04     ``CARRIER_EN``    3:0    RW      0            slot accepted for carrier ``c`` when bit ``c`` is set
   0x08     ``STATUS``        0      RO      0            ``BUSY``: a slot is held
   0x08                       1      W1C     0            ``SLOT_DONE``: a slot ended without error
   0x08                       2      W1C     0            ``DROP_DISABLED``: slot dropped, carrier disabled
   0x08                       3      W1C     0            ``DROP_COUNT_ERR``: slot dropped, wrong cell count
   0x08                       4      W1C     0            ``APRI_ERR``: upload of the wrong length
   0x08                       5      W1C     0            ``FRAME_ERR``: idle transfer without ``fe_first``
   0x08                       6      RO      1            ``ABORT``: ``llr_abort`` is high
   0x0C     ``IRQ_EN``        5:1    RW      0            interrupt enable for ``STATUS`` bits 5:1
   0x10     ``DROP_COUNT``    15:0   RO      0            dropped slots, saturating at 65,535
   0x14     ``WEIGHT_FLOOR``  15:0   RW      16           smallest weight sum that updates an anchor
   0x20     ``CARRIER_CFG0``  1:0    RW      0            bandwidth code (Slot Demodulator Datasheet, section 2.1)
   0x20                       3:2    RW      0            modulation code (Slot Demodulator Datasheet, section 2.3)
   0x20                       5:4    RW      0            number of passes minus one
   0x20                       15:8   RW      0            ``SCALE`` of the noise scaling
   0x20                       20:16  RW      0            ``SHIFT`` of the noise scaling
   0x24     ``CARRIER_CFG1``  --     RW      0            as ``CARRIER_CFG0``, carrier 1
   0x28     ``CARRIER_CFG2``  --     RW      0            as ``CARRIER_CFG0``, carrier 2
   0x2C     ``CARRIER_CFG3``  --     RW      0            as ``CARRIER_CFG0``, carrier 3
   =======  ================  =====  ======  ===========  =========================================================

``BUSY`` is high from the first cell of a slot, a dropped one included, until
the slot ends. A slot for a disabled carrier sets ``DROP_DISABLED`` alone,
whatever its length. An upload error sets ``APRI_ERR`` and not ``SLOT_DONE``.
``FRAME_ERR`` does not count in ``DROP_COUNT``. ``STATUS`` bits 0 to 6 and
``DROP_COUNT`` are core-owned. They are cleared by
a core reset and read as their reset values while the core is in reset.
``irq`` is high while any ``STATUS`` bit 5:1 is set with its ``IRQ_EN`` bit.
``STATUS``, ``DROP_COUNT`` and ``irq`` follow a core event within two ``aclk``
cycles, and ``irq`` follows a ``STATUS`` or ``IRQ_EN`` write within two
``aclk`` cycles of its response.

5. Requests That Meet
=====================

The outcome of requests that meet on one address or resource is given in the
next table.

.. table:: Meeting requests

   =========================================================================  =================================================================
   Case                                                                       Outcome
   =========================================================================  =================================================================
   AXI write and read of one register in the same cycle                       The write is taken first, so the read returns the new value
   Core sets a ``STATUS`` bit while software clears it                        Set wins: the bit stays set
   Slot offered while a slot is held                                          ``fe_ready`` is low, the slot waits
   ``apri_stop`` on a word without ``apri_last``                              Ignored
   ``apri_stop`` with ``apri_last`` on a continue length                      Stop wins: the slot ends and the words are not used
   Upload ``apri_last`` after pass ``P``                                      The slot ends with ``SLOT_DONE`` whatever ``apri_stop`` is,
                                                                              and the upload's length is not checked
   ``CARRIER_CFG``, ``CARRIER_EN`` or ``WEIGHT_FLOOR`` written during a slot  Takes effect at the next slot. A write whose response came
                                                                              before a slot's first transfer applies to that slot
   ``apri_abort_ack`` while ``llr_abort`` is low                              Ignored
   AXI reset during a slot                                                    The slot completes with its copied configuration
   Core reset during an AXI transfer                                          The transfer completes, core-owned fields read their reset values
   =========================================================================  =================================================================
