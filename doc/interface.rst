.. ==============================================================
.. interface.rst : ports, registers and resets of tamworth_dde
.. ==============================================================

==================================
TAMWORTH-DDE Interface
==================================

1 Ports
=======

Every port belongs to one interface, and each interface sits on one die edge.
The clock of each port is the one its interface names.

.. table:: Ports

   =================  =====  =====  ==========  =====  ==============================================
   Port               Dir    Width  Clock       Edge   Function
   =================  =====  =====  ==========  =====  ==============================================
   s_axis_tdata       in     64     core_clk    west   four input pixels, pixel 0 in bits 15:0
   s_axis_tvalid      in     1      core_clk    west   beat offered
   s_axis_tready      out    1      core_clk    west   beat accepted
   s_axis_tlast       in     1      core_clk    west   last beat of a row
   s_axis_tuser       in     2      core_clk    west   bit 0 frame start, bit 1 stream
   m_axis_tdata       out    64     core_clk    east   four output pixels, pixel 0 in bits 11:0
   m_axis_tvalid      out    1      core_clk    east   beat offered
   m_axis_tready      in     1      core_clk    east   beat accepted
   m_axis_tlast       out    1      core_clk    east   last beat of an output row
   m_axis_tuser       out    2      core_clk    east   bit 0 frame start, bit 1 stream
   apb_psel           in     1      apb_pclk    north  APB4 select
   apb_penable        in     1      apb_pclk    north  APB4 access phase
   apb_pwrite         in     1      apb_pclk    north  APB4 write
   apb_paddr          in     12     apb_pclk    north  byte address, bits 1:0 ignored
   apb_pwdata         in     32     apb_pclk    north  write data
   apb_pstrb          in     4      apb_pclk    north  write byte strobes
   apb_pprot          in     3      apb_pclk    north  ignored
   apb_prdata         out    32     apb_pclk    north  read data
   apb_pready         out    1      apb_pclk    north  always 1
   apb_pslverr        out    1      apb_pclk    north  transfer error
   irq                out    1      apb_pclk    north  interrupt, active high, level
   core_clk           in     1      --          north  core clock
   core_rst_n         in     1      async       north  core reset, active low
   apb_pclk           in     1      --          north  APB clock
   apb_presetn        in     1      async       north  APB reset, active low
   scan_en            in     1      --          north  scan shift enable
   scan_mode          in     1      --          north  scan test mode
   scan_in            in     16     --          north  scan chain inputs
   scan_out           out    16     --          north  scan chain outputs
   =================  =====  =====  ==========  =====  ==============================================

Scan chain 15 is clocked by apb_pclk and chains 0 to 14 by core_clk. In
functional operation scan_en and scan_mode are 0.

2 Registers
===========

Every register is 32 bits wide at a word address. Unused bits read 0 and
ignore writes. A write uses the byte lanes whose PSTRB bit is 1 and keeps the
others.

.. table:: Register map

   ========  ==============  ======  ==========================================
   Address   Name            Access  Function
   ========  ==============  ======  ==========================================
   0x000     ID              RO      0x0DDE0100 in rev A, B and C,
                                     0x0DDE0101 in rev B1
   0x004     CTRL            RW      bit 0 ENABLE
   0x008     STATUS          RO      bit 0 CORE_READY, bit 1 BUSY
   0x00C     IRQ_STATUS      W1C     bit 0 FRAME_DONE, bit 1 STREAM_ERROR
   0x010     IRQ_ENABLE      RW      bit 0 FRAME_DONE, bit 1 STREAM_ERROR
   0x014     FRAME_COUNT     RO      bits 15:0 frames done since APB reset
   0x100     bank 0          RW      visible stream settings, table below
   0x200     bank 1          RW      thermal stream settings, table below
   ========  ==============  ======  ==========================================

Both banks have the same layout, at offsets from 0x100 (visible) and 0x200
(thermal).

.. table:: Bank registers

   ======  ============  =====  =========  ==========  ==============================
   Offset  Name          Bits   Reset      Legal       Function
   ======  ============  =====  =========  ==========  ==============================
   0x00    EPSILON       23:0   0x010000   any         regularization, intensity^2
   0x04    DETAIL_GAIN   7:0    0x10       any         detail gain, 4.4 format
   0x08    DETAIL_LIMIT  11:0   0x100      any         detail limit, output LSBs
   0x0C    PLATEAU       23:0   0          any         bin clip level, 0 no clipping
   0x10    STRIP_WIDTH   8:0    256        32 to 256,  pixels a row
                                           multiple 4
   0x14    STRIP_HEIGHT  12:0   64         16 to 4096  rows a strip (4096 written as 0)
   0x18    STRIP_COUNT   6:0    1          1 to 64     strips a frame (64 written as 0)
   0x1C    CORING        11:0   0          any         coring threshold, output
                                                       LSBs (rev B1 only)
   ======  ============  =====  =========  ==========  ==============================

STRIP_HEIGHT holds 4096 as 0 and STRIP_COUNT holds 64 as 0. The legal field
values are therefore 16 to 4095 and 0 for STRIP_HEIGHT, and 1 to 63 and 0 for
STRIP_COUNT. A write whose merged field value is not legal completes
with PSLVERR = 1 and leaves the register unchanged. A write to a read-only
register, and any access to an address not in the map, completes with
PSLVERR = 1, changes nothing and reads 0.

In rev A, B and C offset 0x1C of each bank (0x11C and 0x21C) is not in the
map, so an access there completes with PSLVERR = 1. In rev B1 these addresses
hold CORING and are accessed without error, like the other bank registers.

Every bank register, CORING included, reaches the engine through the register
copy taken at a frame start (Specification, section 8). A value written during
a frame therefore applies from the next frame of that stream.

.. table:: Control and status bits

   =============  ======  =====  ================================================================
   Register       Bit     Reset  Function
   =============  ======  =====  ================================================================
   CTRL           0       0      ENABLE. While 0 between frames, the engine starts no frame.
                                 Clearing it within a frame lets the frame finish.
   STATUS         0       0      CORE_READY: the core domain is out of reset and has finished its
                                 histogram clear and curve load.
   STATUS         1       0      BUSY: the core is inside a frame, from the register copy to the
                                 frame's last output beat.
   IRQ_STATUS     0       0      FRAME_DONE: a frame's last output beat has left.
   IRQ_STATUS     1       0      STREAM_ERROR: a beat broke the frame format (section 4).
   =============  ======  =====  ================================================================

Because CORE_READY and BUSY reach the APB side through a two-stage
synchronizer, they show the core's state at most three apb_pclk cycles late,
and they read 0 for the first two apb_pclk cycles after the APB domain leaves
reset (section 3). FRAME_DONE and STREAM_ERROR are set at most five apb_pclk
cycles after the frame's last output beat leaves, or after the broken beat is
accepted, unless the event merges with an earlier one (section 2.1) or meets
an APB reset (section 3).

irq is 1 while any bit is set in both IRQ_STATUS and IRQ_ENABLE. It is a
register output in the apb_pclk domain.

2.1 Requests that meet
----------------------

.. table:: Outcome where requests meet on one register

   ===================================================  ================================================
   Meeting                                              Outcome
   ===================================================  ================================================
   APB write of 1 to an IRQ_STATUS bit in the pclk      The bit is 1 afterwards. The event is not lost.
   cycle in which the same event arrives
   FRAME_COUNT read in the pclk cycle of an increment   The read returns the value before the increment.
   Register copy in the pclk cycle of a bank write      The copy holds the value before the write. The
                                                        write applies from the next copy.
   Two core events of one kind before the APB side      They are merged: the status bit is set once and
   has taken the first                                  FRAME_COUNT counts each frame done that the APB
                                                        side receives, at least one.
   Core reset during a copy handshake                   The core drops its request, the APB side drops
                                                        its acknowledge, and the next frame takes a new
                                                        copy.
   APB reset during a copy handshake                    The holding register returns to the reset
                                                        values, and the core's next copy takes them.
   ===================================================  ================================================

Two core events of one kind merge only when the second arrives before the APB
side has returned the first, which takes at most 4 pclk cycles.

3 Resets
========

.. table:: Resets

   ============  ============================================================  =======================
   Reset         Effect                                                        Minimum length
   ============  ============================================================  =======================
   core_rst_n    Clears the core domain: pipeline, counters, skid buffers,     4 apb_pclk cycles and
                 shadow banks, pending events. s_axis_tready and               40 core_clk cycles,
                 m_axis_tvalid are 0 from the assertion until the reset        both clocks running
                 has been released and the histogram clear and identity
                 curve load have finished (about 300 cycles).
   apb_presetn   Returns every register and the holding register to its        4 apb_pclk cycles and
                 reset value. While it is low, apb_pready is 1 and             40 core_clk cycles,
                 apb_pslverr is 1, so a late transfer completes with an        both clocks running
                 error. irq is 0 from the first apb_pclk edge after the
                 assertion.
   ============  ============================================================  =======================

Each domain leaves reset two edges of its own clock after its reset port
rises, when the release has passed the domain's synchronizer. An APB transfer
whose setup phase falls on either of those two apb_pclk edges still completes
with PSLVERR = 1 and has no effect, and the first transfer with a setup phase
on the third edge or later is accepted.

A reset of one domain leaves the other running. After a core reset, the core
takes a new register copy before its next frame, and accepts and discards
beats, with STREAM_ERROR, until a beat with TUSER bit 0 starts a frame. After an
APB reset the core's next copy takes the reset values. A reset of either domain
raises no event and no interrupt.

A frame done or stream error that occurs while the APB domain is in reset, or
in the first five apb_pclk cycles after it leaves reset, is held by the core.
It is set in IRQ_STATUS, and a frame done is counted in FRAME_COUNT, at most
ten apb_pclk cycles after the APB domain leaves reset. An event that is
crossing at the assertion is lost, and one that occurs between the assertion
and the third core_clk edge after the next apb_pclk edge may be lost.

4 Stream rules
==============

The front end counts beats and rows from the geometry of the frame's stream.
It keeps its own count when the source breaks the format, and reports each
kind of break as STREAM_ERROR.

.. table:: Stream errors

   ==============================================  ==============================================
   Beat                                            Handling
   ==============================================  ==============================================
   TLAST differs from the row-end count            processed by the count, STREAM_ERROR
   TUSER bit 0 set inside a frame                  processed as data, STREAM_ERROR
   TUSER bit 0 clear while no frame is open        accepted and discarded, STREAM_ERROR
   ==============================================  ==============================================

5 Latency and throughput
========================

Within the rows of a strip the engine takes one input beat and gives one
output beat every two cycles at LANES = 2, 2 pixels a cycle. The latency L from
the acceptance of the input beat holding columns x to x+3 of row y+6 of a strip
to the output beat holding the same columns of row y is 42 cycles at LANES = 2
and 39 at LANES = 4, when the source is never starved and the sink never
stalled. Rows 0 to 5 of a strip produce no output while they enter, and the
last six output rows leave during the six virtual rows that follow the strip's
last input row.

Inside a row, each cycle in which s_axis_tready is 1 and s_axis_tvalid is 0
stops the pipeline for one cycle. The beats still in the pipeline leave one
cycle later, and every beat accepted from then on keeps latency L. A beat
accepted after the sink's last stall cycle leaves exactly L cycles after its
acceptance, and no beat leaves later than L plus the sink's stall cycles from
2L cycles before its acceptance until it leaves.

s_axis_tready is 0 during the six virtual rows of every strip, so a frame of S
strips of W x H pixels takes S (H + 6) W / 2 cycles at LANES = 2. The next
frame's first beat is accepted about 370 cycles after the last strip's virtual
rows end, for the drain, the curve build and the register copy. Frames sent
back to back therefore run below 2 pixels a cycle. The workload's frames of two
256 x 128 strips run at 1.89 pixels a cycle, 65,536 pixels in 34,672 cycles
(1,814.7 Mpixel/s at 960 MHz, run final-10), against 2 pixels a cycle within
their rows.
