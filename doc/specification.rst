.. ==============================================================
.. specification.rst : TAMWORTH-DDE block specification
.. ==============================================================

==============================
TAMWORTH-DDE Specification
==============================

1 Design
========

TAMWORTH-DDE is the guided-filter detail-enhancement engine of a dual-spectrum
camera SoC. It reads strips of 14-bit luma from the read DMA on a 64-bit
AXI4-Stream, filters them with a self-guided 7x7 guided filter, maps the
filtered base through a per-frame tone curve, adds back a gained and limited
detail layer, and writes 12-bit luma to the write DMA on a second 64-bit
AXI4-Stream. One engine serves the visible and the thermal stream. Each stream
has its own bank of settings and its own tone curve.

The engine is one flat hardened block in ASAP7, named ``tamworth_dde``, with
22 kit SRAM macros. Rev A is signed off with ``core_clk`` at 960 MHz. Rev B is
rev A's routed database raised to 1.0 GHz by timing ECO, and rev C is rev B's
routed database raised to 1.1 GHz by timing ECO, both with no change of
function. Rev B1 is rev B with one change of function, detail coring
(section 4.5), made as a functional ECO on rev B's routed database and run at
1.0 GHz. Rev A, rev B and rev C are not changed by it, and software tells rev
B1 apart by its ID value (Interface, section 2).

Data flows west to east through six units on one pipeline, and an APB4
register file sits at the north edge on its own clock.

.. table:: Units

   ================  ===============  ===============================================  ======
   Unit              Module           Function                                          Cycles
   ================  ===============  ===============================================  ======
   Front end         dde_frontend     input skid, gearbox, row and strip counters,      3
                                      mirror tags, stream checks, pipeline enable
   First box sum     dde_boxsum1      intensity history, squares, column sums,          10
                                      horizontal window, V = 49 S2 - S1^2
   Coefficient unit  dde_coef         normalize, divide, offset                         11
   Second box sum    dde_boxsum2      coefficient history, column sums, window means,   9
                                      base q
   Tone and detail   dde_tone         histogram, curve builder, curve lookup, detail    6
   Output            dde_outpack      LANES-to-4 gearbox, output skid, port registers   2
   Register file     dde_regs         APB4 slave, banks, shadow copy, events, irq       --
   ================  ===============  ===============================================  ======

2 Parameters and sizes
======================

The pixel lane count ``LANES`` sets the width of every datapath unit and is the
only sizing parameter. Throughput within a strip's rows is LANES pixels per
cycle (Interface, section 5, gives the sustained rate).

.. table:: Parameters

   ==================  ==========  ===========  ==============================================
   Parameter           Value       Range        Notes
   ==================  ==========  ===========  ==============================================
   LANES               2           2, 4         pixels per cycle
   Window              7 x 7       fixed        radius 3, reflect-101 mirroring at every strip edge
   Strip width W       32 to 256   multiple 4   register STRIP_WIDTH
   Strip height H      16 to 4096               register STRIP_HEIGHT
   Strips per frame    1 to 64                  register STRIP_COUNT
   ==================  ==========  ===========  ==============================================

LANES = 1 is not supported, because its longer look-ahead waits give a latency
over the limit of 44 cycles. LANES = 3 does not divide the four-pixel beat.
The first full synthesis at LANES = 2 sets the final value: LANES stays at the
supported value whose cell count lies nearest 50,000.

3 Frame format
==============

A frame is STRIP_COUNT strips sent one after another. A strip is H rows of W
pixels, and a row is W/4 stream beats. Every strip is filtered on its own, with
its four edges mirrored, so strips may come from any part of an image.

A beat holds four pixels in 16-bit fields, pixel 0 (the leftmost) in bits 15:0.
Input pixels are unsigned 14-bit values in bits 13:0 of each field, and bits
15:14 are ignored. Output pixels are unsigned 12-bit values in bits 11:0, and
bits 15:12 are 0.

TUSER bit 0 marks the first beat of a frame. TUSER bit 1 on that beat gives the
frame's stream (0 visible, 1 thermal) and is ignored on other beats. TLAST marks
the last beat of every row. The output stream carries the same marks: TUSER bit
0 and bit 1 on the frame's first output beat (both are 0 on every other
output beat), TLAST on the last beat of every output row. Output rows leave in input order.

The geometry (W, H, STRIP_COUNT) and every other setting of a frame come from
the bank of its stream, as copied at its start (section 8).

4 Arithmetic
============

All values are unsigned unless marked signed. ``>>`` is a shift right that
drops bits (floor). ``min``, ``max`` and clamps are exact. A 7x7 sum at pixel
(y, x) of a strip runs over rows y-3 to y+3 and columns x-3 to x+3, each index
mirrored into the strip by reflect-101::

   m(i, N) = -i            for i < 0
           = 2(N-1) - i    for i > N-1
           = i             otherwise

so that row -1 reads row 1 and row H reads row H-2.

4.1 First pass
--------------

.. table:: First-pass quantities

   ======  ================================  ======  ==============================
   Name    Definition                        Bits    Range
   ======  ================================  ======  ==============================
   I       input pixel                       14      0 to 16383
   S1      7x7 sum of I                      20      0 to 802,767
   S2      7x7 sum of I^2                    34      0 to 13,151,731,761
   V       49 S2 - S1^2                      40      0 to 2^40 - 1
   E       2401 EPSILON                      36      EPSILON of the frame's stream
   D       V + E                             41
   ======  ================================  ======  ==============================

V is 2401 times the local variance and is exact. Scaling EPSILON by 2401
instead of dividing V keeps the ratio exact.

Column sums over seven rows carry 17 bits (sum of I) and 31 bits (sum of I^2).

4.2 Coefficients
----------------

The divide sees D and V normalized together to an 18-bit divisor::

   n    = number of significant bits of D   (0 for D = 0)
   s    = max(0, n - 18)
   Dn   = D >> s
   Vn   = V >> s
   a    = 0                                  if D = 0
        = min(16383, (Vn * 16384) / Dn)      otherwise (integer quotient)
   mean = (S1 * 21400) >> 16                 18 bits, I mean in 14.4 format
   b    = ((16384 - a) * mean) >> 14         18 bits, 14.4 format

``a`` is the gain coefficient in 0.14 format (14 bits) and ``b`` the offset in
14.4 format (18 bits). 21400 is 2^20 / 49 rounded. The quotient reaches 16384
whenever Vn = Dn, which happens for V = D and also where E is smaller than
2^s, and it is then held at 16383.

4.3 Second pass
---------------

.. table:: Second-pass quantities

   ======  ====================================  ======  ========================
   Name    Definition                            Bits    Notes
   ======  ====================================  ======  ========================
   SA      7x7 sum of a                          20      column sums 17 bits
   SB      7x7 sum of b                          24      column sums 21 bits
   ma      (SA * 21400) >> 20                    14      mean of a, 0.14 format
   mb      (SB * 21400) >> 20                    18      mean of b, 14.4 format
   q       ((ma * I) >> 10) + mb                 18      base, 14.4 format
   ======  ====================================  ======  ========================

I in q is the input pixel at the centre (y, x). The base q is the filtered
image in 14.4 format. Because mean is at most 262133 (S1 = 802,767),
a I / 1024 + b is at most 262133 at every position of the window. q is
therefore at most (49 * 262133 * 21400) >> 20, which is 262138, and needs no
clamp. A flat strip of 16383 reaches this value.

4.4 Tone curve lookup
---------------------

Each stream has a curve of 129 values on knots 0 to 128, held as 128 words::

   word k (k = 0..127):  bits 15:0  value[k]    12.4 format
                         bits 31:16 slope[k] = value[k+1] - value[k]

The lookup of base q is::

   k    = q >> 11                       7 bits
   f    = q & 2047                      11 bits
   tone = value[k] + ((slope[k] * f) >> 11)

4.5 Detail and output
---------------------

::

   d     = 16 I - q                                   signed, 20 bits
   g     = DETAIL_GAIN                                4.4 format
   dg    = (d * g) >> 6                               signed, floor
   lim   = 16 DETAIL_LIMIT
   dl    = min(lim, max(-lim, dg))
   out   = min(4095, max(0, (tone + dl + 8) >> 4))    floor of the signed sum

The shift by 6 takes the gain's four fraction bits and the two bits between the
14-bit input and the 12-bit output. ``out`` is the output pixel.

Rev B1 cores the gained detail before it is limited. With CORING taken from
the bank of the frame's stream, dl becomes::

   c     = 16 CORING
   dc    = dg - c                                     if dg > c
         = dg + c                                     if dg < -c
         = 0                                          otherwise
   dl    = min(lim, max(-lim, dc))

d, g, dg, lim and out are as above. A detail whose magnitude is at most c
gives 0, and a larger one loses c of its magnitude and keeps its sign, so the
output has no step at the threshold. With CORING = 0, dc equals dg and every
output equals rev B's. The histogram and the curve build take only the base,
so coring leaves the curves unchanged.

4.6 Histogram
-------------

Each output pixel of a frame adds 1 to bin ``q >> 10`` (base bits 13:6) of a
256-bin histogram. Counts are 32 bits and never saturate within the largest
frame (256 x 4096 x 64 pixels).

4.7 Curve build
---------------

After a frame's last base pixel has entered the histogram, the curve of the
frame's stream is rebuilt from that histogram and applies to the next frame of
the same stream. With P the PLATEAU value in the frame's own copy of its
stream's bank::

   c[i]     = h[i]                  if P = 0
            = min(h[i], P)          otherwise
   total    = sum of c[i], i = 0..255
   cum[k]   = sum of c[i], i < 2k   (k = 0..128)

If total is 0, the identity curve is loaded: value[k] = 512 k and
slope[k] = 512. Otherwise::

   s        = max(0, (significant bits of total) - 16)
   tn       = total >> s
   recip    = (65520 * 65536) / tn          integer quotient, 32 bits
   value[k] = ((cum[k] >> s) * recip) >> 16
   slope[k] = value[k+1] - value[k]

value[k] never exceeds 65520 (4095.0) and never falls, so slopes are not
negative. The builder then clears the histogram. After a core reset the
histogram is cleared and both streams' curves are the identity before
s_axis_tready first rises.

5 Memories
==========

Every memory is an ASAP7 kit macro behind a wrapper. Contents are unknown
after reset and the design never reads a word it has not written.

.. table:: Memory set at LANES = 2

   =====================  ====================  =====  ===========================================
   Group                  Macro                 Count  Organization
   =====================  ====================  =====  ===========================================
   Intensity history      fakeregfile_64x64     7      one row each, one beat (four pixels) a word
   Pass 1 column sums     fakeregfile_128x64    2      even and odd columns, one column a word:
                                                       bits 16:0 sum of I, 47:17 sum of I^2
   Coefficient history    fakeregfile_128x64    7      one row each, columns 2j and 2j+1 in word j:
                                                       a in bits 13:0 and b in 31:14 of each half
   Pass 2 column sums     fakeregfile_128x64    2      even and odd columns, one column a word:
                                                       bits 16:0 sum of a, 37:17 sum of b
   Histogram              fakeregfile_128x64    2      one per lane, bins 2j (bits 31:0) and
                                                       2j+1 (bits 63:32) in word j
   Curve                  fakeram7_256x32       2      one copy per lane, visible curve at
                                                       words 0 to 127, thermal at 128 to 255
   =====================  ====================  =====  ===========================================

At LANES = 4 each pass has one fakeregfile_64x64 of column sums per lane,
the coefficient history needs two fakeregfile_128x64 a row because a slot of
four columns is 128 bits, and the histogram and curve each need four copies:
7 + 4 + 14 + 4 + 4 + 4 = 37 macros.

The wrappers are ``dde_ram_2p_64x64``, ``dde_ram_2p_128x64`` and
``dde_ram_1p_256x32``. The project's simulation model of each macro follows
its LEF pins:

.. table:: Macro behaviour as modelled

   ======================  =====================================================================
   Macro                   Behaviour at the rising edge of its clock pins (both take core_clk)
   ======================  =====================================================================
   fakeregfile_*           ren_in = 1: rdata_out takes word raddr_in. ren_in = 0: rdata_out holds.
                           wen_in = 1: bits of word waddr_in whose wmask_in bit is 1 take wdata_in.
                           A read of the word written at the same edge returns the old word.
   fakeram7_256x32         ce_in = 1 and we_in = 0: rd_out takes word addr_in. ce_in = 1 and
                           we_in = 1: word addr_in takes wd_in, rd_out holds. ce_in = 0: all hold.
   ======================  =====================================================================

Read data is therefore valid from the cycle after the read and stays valid
until the next read, which lets a frozen pipeline keep a read result without a
capture register.

6 Pipeline
==========

6.1 Slots and the advance enable
--------------------------------

The datapath moves in slots. A slot is one cycle's work for LANES neighbouring
pixels of one row: slot k of a row holds columns LANES k to LANES k + LANES - 1,
lane 0 being the leftmost. A row is W/LANES slots.

Every pipeline register of the front end's output, both box sums, the
coefficient unit, the tone unit's datapath and the output unit's input stage
loads only when the single enable ``advance`` is 1. ``advance`` is a register in
the front end and reaches each unit's clock gates directly. It is 0 in a cycle
only in two cases:

* the front end is inside a row and has no pixels for the next slot (the
  source is starved), or
* the output skid buffer cannot absorb another slot (the sink is stalled).

Between rows, between strips, during the virtual rows and after a frame the
pipeline advances with empty slots, so it always drains. A slot that carries no
row has ``valid`` 0 in its tags.

6.2 Rows and virtual rows
-------------------------

Output row y of a strip needs input rows y-6 to y+6, so it is produced while
input row y+6 enters. After a strip's last row H-1 the front end drives six
virtual rows H to H+5 at full rate, with s_axis_tready at 0. Their pixels are
read back from the intensity history (virtual row H+j repeats row H-2-j). Rows
follow one another with no idle slot: horizontal mirroring is done by the tap
multiplexers of each window, which ignore the neighbouring row's slots.

The histories are filled by a row counter that advances on real rows only and
runs on across strips, so a new strip's first rows overwrite only rows that no
slot in flight still reads.

6.3 Mirror tags
---------------

The front end computes, for every slot, what each later unit must do, and the
units carry these tags along with the data. The first pass and the second pass
each keep a running column sum per column, updated once per row::

   row 0:     colsum = enter
   rows 1-3:  colsum = colsum + 2 enter
   rows 4-:   colsum = colsum + enter - leave

where the entering row is the row itself (a real row) or its mirror from the
history (a virtual row), and the leaving row is row r-7 mirrored, which for
rows 4, 5 and 6 is row 3, 2 and 1. The first pass produces centre row r-3 from
input row 3 onwards. The second pass applies the same rule to coefficient row
c = r-3, with its virtual coefficient rows H to H+2 read back from the
coefficient history, and produces output row c-3.

6.4 Latency
-----------

The latency L is counted from the cycle in which the input beat holding columns
x to x+3 of row y+6 is accepted to the cycle in which the output beat holding
the same columns of row y leaves, with the source never starved and the sink
never stalled. L is fixed at 42 cycles at LANES = 2. The Interface, section 5,
gives the latency under a starved source or a stalled sink and the sustained
rate of frames sent back to back.

.. table:: Latency at LANES = 2

   =================================================  ======
   Step                                               Cycles
   =================================================  ======
   acceptance to the beat's first slot at the front   3
   end's output
   the beat's second slot                             1
   first box sum, with a wait of 2 slots              10
   coefficient unit                                   11
   second box sum, with a wait of 2 slots             9
   tone and detail                                    6
   output gearbox and port registers                  2
   total L                                            42
   =================================================  ======

At LANES = 4 a beat is one slot and each window waits one slot, so L is 39.
Rev B1 adds no port, memory or stage, so its L is also 42 cycles.

6.5 Limit stage of rev B1
-------------------------

The limit stage of each lane (``dde_detail``, from gained_stage4 to
limited_stage5) has no time at 1.0 GHz for a coring compare and select in
series with the limit compare (Design Review, section 7). The thresholds
depend only on the settings of the slot's stream, so rev B1 forms them one
stage early in ``dde_tone`` and registers them per slot beside limit_stage4,
on the tone pipeline's gated clock. c + lim is at most 16 x 8190 = 131,040,
so each threshold fits an 18-bit signed register:

.. table:: Threshold registers of rev B1

   ======================  ==========
   Register                Value
   ======================  ==========
   coring_high_stage4      c
   coring_low_stage4       -c
   saturate_high_stage4    c + lim
   saturate_low_stage4     -(c + lim)
   ======================  ==========

The limit stage forms dg - c and dg + c in parallel with four compares of dg
against these registers, and loads limited_stage5 with one of five values:

.. table:: Limit stage select of rev B1

   ============================  ==============
   Gained detail dg              limited_stage5
   ============================  ==============
   above c + lim                 lim
   above c, up to c + lim        dg - c
   below -(c + lim)              -lim
   below -c, down to -(c + lim)  dg + c
   from -c to c                  0
   ============================  ==============

dg - c and dg + c are selected only between the coring and saturation
thresholds, where 18 bits hold them. The select gives the formula of section
4.5, DETAIL_LIMIT 0 and CORING above DETAIL_LIMIT included, and the model test
CoringTest checks it at every threshold edge (Verification, section 6.1).

7 Input and output flow control
===============================

Within a row the front end takes one beat every 4/LANES cycles, and it raises
s_axis_tready only in a cycle in which an accepted beat enters the gearbox in
the next advancing cycle. A read DMA that holds s_axis_tvalid at 1 therefore
sees s_axis_tready toggle within a row at LANES = 2, and every beat has the same
latency however the source paces its beats. The read DMA's rate within a row is
one beat every two cycles at LANES = 2.

s_axis_tready is 0 while the core is in reset, during the virtual rows, from
a frame's last input beat until its last output beat has left and its curve
build has finished, while the register copy is taken, and while CTRL.ENABLE is
0 between frames. After the curve build the engine keeps s_axis_tready at 0
until s_axis_tvalid is seen, then takes the register copy, then accepts the
frame's first beat. Settings written before a frame starts therefore apply to
that frame. While no frame is open, s_axis_tready rises only after
s_axis_tvalid is seen, also for a beat that is discarded.

m_axis_tvalid follows the output beats. The write DMA drops m_axis_tready only
between rows, but the engine keeps the AXI4-Stream rules for any pattern of
m_axis_tready, including a sink that waits for m_axis_tvalid before raising
m_axis_tready.

The output buffer holds four beats at LANES = 2 and stops the pipeline two
cycles after it holds three, so a short stall drains in the cycles between
beats. At LANES = 4 every advancing cycle completes a beat. There the buffer
holds two beats and stops the pipeline in the next cycle for every beat that a
stall leaves in it and that no cycle without a beat already on its way
drains, so the hold runs from m_axis_tready to the front end's registers in
one cycle.

8 Register copy
===============

The core takes a consistent copy of both banks when a frame is about to start.
The copy is a four-phase level handshake between the domains. The core raises
``copy_request``. The APB side, seeing it through a synchronizer, copies both
banks into a holding register in one pclk and raises ``copy_acknowledge``. The
core, seeing that through a synchronizer, loads its shadow banks from the
holding register and drops its request. The APB side then drops the
acknowledge. The holding register is stable whenever the acknowledge is high.

Values written during a frame apply from the next frame of that stream. A write
in the same pclk cycle as the copy is not in the copy.

The holding and shadow registers carry both banks as one vector. Each bank
holds, from its bit 0, EPSILON (24 bits), DETAIL_GAIN (8), DETAIL_LIMIT (12),
PLATEAU (24), STRIP_WIDTH (9), STRIP_HEIGHT (13) and STRIP_COUNT (7), which is
97 bits.

.. table:: Register copy layout

   ========  ========================  ===============
   Bits      Content                   Revisions
   ========  ========================  ===============
   96:0      bank 0 (visible)          A, B, C and B1
   193:97    bank 1 (thermal)          A, B, C and B1
   205:194   CORING of bank 0          B1
   217:206   CORING of bank 1          B1
   ========  ========================  ===============

Rev B1 appends the two CORING fields above bit 193 rather than widening each
bank, so every bit of rev B's copy keeps its place and every existing holding
and shadow register keeps its name and next state. CORING travels in the copy
like every other field.

9 Resets and crossings
======================

Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Registers use synchronous reset from
the synchronizer output. Every clock gate is held open while its domain's reset
is asserted. In scan_mode the reset port drives the domain directly.

A reset of one domain leaves the other running. Events that cross from the core
to the APB side (frame done, stream error) are held pending in the core and
sent as toggles that flip only after the APB side has returned the previous
level, so events in close succession are merged. A domain that leaves reset
takes the other side's toggle levels as its reference, so a reset never raises
an event. The Interface, section 3, gives which events meet an APB reset and
are still reported.

After a core reset the front end accepts and discards beats, without output,
until a beat with TUSER bit 0 starts a frame.

10 Unit interfaces
==================

Every unit has ``clk`` (core_clk), ``rst`` (the core reset from its
synchronizer, active high, used synchronously), ``scan_en`` (test enable of
its clock gates) and, for pipeline units, ``advance``. A unit's latency is the
number of advancing cycles from a slot at its inputs to the same slot at its
outputs. Buses of lanes put lane 0 in the low bits. Each pipeline unit clocks
its datapath through its own ``dde_clock_gate`` instances, enabled by
``advance`` or ``rst``.

.. table:: Front end (dde_frontend), parameter LANES

   ====================  =====  ===========  =================================================
   Port                  Dir    Width        Function
   ====================  =====  ===========  =================================================
   s_axis_*              --     --           input stream (Interface, section 1)
   ctrl_enable           in     1            CTRL.ENABLE in the core domain
   copy_request          out    1            register copy request (section 8)
   copy_done             in     1            one-cycle pulse: shadow banks loaded
   width_visible         in     9            shadow STRIP_WIDTH, bank 0
   height_visible        in     13           shadow STRIP_HEIGHT, bank 0 (0 means 4096)
   count_visible         in     7            shadow STRIP_COUNT, bank 0 (0 means 64)
   width_thermal         in     9            bank 1
   height_thermal        in     13           bank 1
   count_thermal         in     7            bank 1
   tone_busy             in     1            curve build or initial load running
   out_hold              in     1            output skid cannot take another slot soon
   frame_done            in     1            one-cycle pulse: frame's last output beat left
   advance               out    1            pipeline enable, a register output
   stream_error          out    1            one-cycle pulse per broken beat
   core_busy             out    1            STATUS.BUSY
   fe_*                  out    --           slot to the first box sum (tags internal)
   ====================  =====  ===========  =================================================

.. table:: Coefficient unit (dde_coef), parameters LANES and TAG_W, latency 11

   ====================  =====  ===========  =================================================
   Port                  Dir    Width        Function
   ====================  =====  ===========  =================================================
   in_stream             in     1            stream of the slot, selects EPSILON
   in_v                  in     40 LANES     V per lane
   in_s1                 in     20 LANES     S1 per lane
   in_tag                in     TAG_W        carried unchanged
   eps_visible           in     24           shadow EPSILON, bank 0
   eps_thermal           in     24           shadow EPSILON, bank 1
   out_a                 out    14 LANES     a per lane
   out_b                 out    18 LANES     b per lane
   out_tag               out    TAG_W        in_tag 11 advancing cycles later
   ====================  =====  ===========  =================================================

.. table:: Second box sum to tone unit (dde_boxsum2 outputs, dde_tone inputs)

   ====================  =====  ===========  =================================================
   Port                  Dir    Width        Function
   ====================  =====  ===========  =================================================
   \*_valid              --     1            slot holds output pixels of an output row
   \*_stream             --     1            stream of the frame
   \*_first              --     1            first slot of the frame's first output row
   \*_row_last           --     1            last slot of an output row
   \*_frame_last         --     1            last slot of the frame's last output row
   \*_base               --     18 LANES     base q per lane
   \*_pixel              --     14 LANES     input pixel I at the centre, per lane
   ====================  =====  ===========  =================================================

The second box sum's outputs are named ``bs2_*`` and the tone unit's inputs
``in_*``. The tone unit's outputs to the output unit are ``out_valid``,
``out_stream``, ``out_first``, ``out_row_last``, ``out_frame_last`` and
``out_pixel`` (12 LANES bits), 6 advancing cycles after its inputs. The tone
unit also has ``gain_visible`` (8), ``limit_visible`` (12), ``plateau_visible``
(24), the same three for thermal, and outputs ``tone_busy`` and ``tone_ready``
(initial clear and load finished since reset). In rev B1 it also has
``coring_visible`` and ``coring_thermal`` (12 each) from the shadow banks.

.. table:: Output unit (dde_outpack), parameter LANES

   ====================  =====  ===========  =================================================
   Port                  Dir    Width        Function
   ====================  =====  ===========  =================================================
   in_*                  in     --           tone unit outputs
   m_axis_*              --     --           output stream (Interface, section 1)
   out_hold              out    1            to the front end
   frame_done            out    1            one-cycle pulse on the frame's last beat
   ====================  =====  ===========  =================================================

.. table:: Register file (dde_regs)

   ====================  =====  ===========  =================================================
   Port                  Dir    Width        Function
   ====================  =====  ===========  =================================================
   apb_pclk, apb_rst     in     1            APB clock, synchronized APB reset (active high)
   apb_*, irq            --     --           APB4 slave and interrupt (Interface, section 1)
   core_clk, core_rst    in     1            core clock, synchronized core reset
   ctrl_enable           out    1            CTRL.ENABLE through a synchronizer
   copy_request          in     1            from the front end
   copy_done             out    1            one-cycle pulse: shadow banks loaded
   eps_*, gain_*,        out    --           shadow banks, _visible and _thermal, field
   limit_*, plateau_*,                       widths as in the Interface register tables,
   width_*, height_*,                        coring_* in rev B1 only
   count_*, coring_*
   frame_done            in     1            core event pulse
   stream_error          in     1            core event pulse
   core_busy             in     1            STATUS.BUSY source
   core_ready            in     1            STATUS.CORE_READY source (tone_ready)
   ====================  =====  ===========  =================================================

.. table:: Wrappers

   ======================  ===============================================================
   Module               P  orts
   ======================  ===============================================================
   dde_ram_2p_64x64        clk, read_enable, read_address[5:0], read_data[63:0],
                           write_enable, write_address[5:0], write_data[63:0],
                           write_mask[63:0]
   dde_ram_2p_128x64       as above with 7-bit addresses
   dde_ram_1p_256x32       clk, enable, write_enable, address[7:0], write_data[31:0],
                           read_data[31:0]
   dde_clock_gate          clk, enable, test_enable, gated_clk (ICG cell)
   dde_sync                clk, rst, d, q: two-stage synchronizer, parameter WIDTH
   dde_reset_sync          clk, reset_n, scan_mode, rst: asynchronous assertion,
                           two-stage release, bypassed in scan_mode
   ======================  ===============================================================

11 Timing targets and margins
=============================

.. table:: Clocks and modes

   ==========  ====================================  ==========  =====================
   Clock       func                                  shift       Uncertainty (setup,
                                                                 hold)
   ==========  ====================================  ==========  =====================
   core_clk    1.0416 ns (rev A), 1.000 ns (rev B,    10 ns       30 ps, 8 ps
               rev B1), 0.9091 ns (rev C)
   apb_pclk    10 ns                                 10 ns       30 ps, 8 ps
   ==========  ====================================  ==========  =====================

Setup is checked at SS, 0.63 V, 100 C and hold at FF as well, each with 5% OCV
on cells and nets. The kit's SRAM views are typical only and take a 10% derate.
In ``func`` scan_en and scan_mode are 0. In ``shift`` scan_mode is 1, each
clock runs at 100 MHz, and scan_en is timed as an input of core_clk with the
shift budget of 45% of 10 ns. Shift mode therefore times the shift paths, the
capture paths at the tester's clock and the scan enable net itself, and the
functional paths are timed at speed by ``func``.

The RTL is pipelined for rev B: placed timing at the slow corner against
1.000 ns, with scan flops, clock gates, OCV and uncertainty, must reach a WNS
of -50 ps or better before rev A is implemented, because rev B may only size,
swap Vt, buffer and move cells. Before rev A's netlist is frozen, a trial ECO
on its routed database must close 1.000 ns within 3% of instances and within
the SLVT share of 25% of cells. Rev A records the number of endpoints with less
than 41.6 ps of setup slack at freeze.

Rev C runs core_clk at 0.9091 ns with every other target unchanged: the
stream port budgets stay at 45% and 40% of its period, APB at 4.5 ns, scan
shift at 100 MHz, and the engine gives two pixels a cycle within a strip's
rows (2,200 Mpixel/s).
Rev C is reached by ECO rounds on rev B's routed database. They only size,
swap Vt, buffer and move cells, leave the macros, pins, clock tree, supply
grid and function as built, and change or add at most 3% of the instances a
round and at most 2,072 instances (3% of rev A's) over all rounds.

Rev B1 runs core_clk at 1.000 ns with every other target of rev B unchanged.
Its RTL, model, case generator and testbench changes are the patches
eco/revb1_rtl.patch, eco/revb1_model.patch and eco/revb1_tb.patch, which make
applies to a copy in rev B1's build folder (``make rev_b1_source``), so the
frozen files stay as they are. The patched RTL, synthesized with rev A's
synthesis script, is rev B1's reference netlist for equivalence.

The patch works on rev B's routed database. The fan-in cones of every register
whose next state changed are copied from the reference netlist, their old
cells are removed, and the new cells are placed in free sites next to the
logic they join. Base cells keep their places, and only cells left without a
load are removed. New registers are scan flops of their own domain, stitched
into the nearest chain of that domain, and join the existing clock net of the
register group that the RTL puts them in at its nearest leaf, so no clock
buffer or gate is added or moved. Only the nets whose pins changed are routed
again (eco/incremental.tcl). Timing rounds of the rev C kind may follow the
patch, and the patch and its rounds together change, add or remove at most
2,072 instances. Base-cell placement is not a frozen item of rev B1's
sign-off configuration, because a cell that a timing round resizes moves in
legalization. The ECO check counts moved base cells instead, and the patch
itself must move none. Macros, pins, the outline, the supply grid and the
clock tree, apart from the new registers' clock pins, stay as rev B built
them.

The registers of the patch were found by eco/revb1_cones.py
(``make rev_b1_cones``), which compares the reference netlist with rev B's
routed netlist on random patterns and compares again, on 2^20 patterns, every
register whose cone reaches a new register.

.. table:: Registers of the rev B1 patch (run revb1-0)

   ===============================================  =====  ===================
   Registers                                        Count  Clock
   ===============================================  =====  ===================
   next state changed
   u_regs.prdata[11:0]                              12     apb_pclk
   u_regs.pslverr                                   1      apb_pclk
   u_tone.lanes[0..1].detail.limited_stage5[17:0]   36     tone pipeline gate
   added
   u_regs.bank0.coring[11:0], bank1.coring[11:0]    24     apb_pclk
   u_regs.copy.holding[217:194]                     24     holding gate
   u_regs.copy.shadow[217:194]                      24     shadow gate
   threshold registers of section 6.5               51     tone pipeline gate
   ===============================================  =====  ===================

No existing holding or shadow register is among the 49 changed ones. The four
thresholds hold 72 bits, of which synthesis drops the bits that are always 0
and merges bit 4 of c with bit 4 of -c and bit 4 of c + lim with bit 4 of
-(c + lim), leaving 51 registers.

12 Floorplan
============

The outline is a rectangle twice as wide as it is tall, with the stream edges
(west and east) short. Its area is the synthesized standard-cell and macro
area at 52% utilization. The height is rounded to a multiple of 2.16 um, the
common pitch of the cell rows (0.27 um) and the M4 tracks (0.048 um), so that
macros flush with the north edge keep their pins on track. The core keeps a
margin of 2.16 um to the die edge. Implementation figures come from run
place-2, the synthesis, floorplan and placement of the current netlist.

.. table:: Outline

   ====================================  ==================  ========
   Quantity                              Value               Run
   ====================================  ==================  ========
   standard cells                        8,699.8 um2         place-2
   macros, 22 from their LEF             5,992.4 um2         place-2
   core area at 52%                      28,254.2 um2
   core height, (area / 2)^0.5           118.86 um
   core height, 55 steps of 2.16 um      118.80 um           place-2
   core width                            237.60 um           place-2
   core area                             28,226.9 um2        place-2
   die                                   241.92 x 123.12 um  place-2
   utilization, cells and macros         52.1%               place-2
   utilization with taps and endcaps     52.6%               place-2
   ====================================  ==================  ========

12.1 Unit columns
-----------------

The core is divided into unit columns in the order of the data flow. The first
and second box sums stand between macro rows flush with the north and south
core edges. The coefficient unit has a full-height column with no macro, and
the tone unit carries its four macros at the east end. The front end and the
output unit share what remains of the width, and their logic spreads into the
central band between the macro rows. The register file (348.8 um2) has no
column of its own and is left to the placer.

.. table:: Unit columns (run place-2)

   ================  ==================  ==========  ===========  =============
   Unit              x (um)              Width (um)  Cells (um2)  Macros N, S
   ================  ==================  ==========  ===========  =============
   Front end         2.16 to 9.12        6.96        200.6        --
   First box sum     9.12 to 86.49       77.37       2,163.4      4, 5
   Coefficient unit  86.49 to 120.93     34.44       2,455.0      --
   Second box sum    120.93 to 198.30    77.37       1,846.6      4, 5
   Tone and detail   198.30 to 232.80    34.50       1,496.6      2, 2
   Output            232.80 to 239.76    6.96        193.7        --
   ================  ==================  ==========  ===========  =============

The coefficient column is sized before the macro rows, from the unit's own
cell area at 60% density over the full core height: 2,455.0 um2 / (0.60 x
118.80 um) = 34.44 um. In run place-2 the cells in the column fill 45.0% of
its row area, and the densest 10 um bin of the block is at 64%. Global
placement runs at a target density of 62%.

12.2 Macro rows
---------------

Each unit's macros are found by master name and instance path, sorted by
instance name and split into a north and a south row. Every signal pin of the
kit macros lies on the west edge of the LEF, so a macro placed R0 has its pins
to the west and one placed MY to the east. Every channel has a macro on each
side with its pins toward it, and a macro between two channels stands back to
back with its neighbour. A row with an odd count turns its end macro towards
the coefficient column, which then serves as its channel. Origins lie on the
site grid (0.054 um) in x and on the M4 track pitch in y.

.. table:: Macro rows (run place-2)

   ================  =============================================  ==============
   Row               Macros, west to east                           Channels (um)
   ================  =============================================  ==============
   First box sum N   two column-sum 128x64, history rows 0 and 1    2 of 21.80
                     (64x64)
   First box sum S   history rows 2 to 6 (64x64), the last facing   2 of 17.59
                     the coefficient column
   Second box sum N  two column-sum 128x64, coefficient-history     2 of 21.80
                     rows 0 and 1 (128x64)
   Second box sum S  coefficient-history rows 2 to 6 (128x64), the  2 of 17.59
                     first facing the coefficient column
   Tone N            histogram lane 0 (128x64), curve lane 0        1 of 17.62
                     (256x32)
   Tone S            histogram lane 1, curve lane 1                 1 of 17.62
   ================  =============================================  ==============

A channel holds the address, data and output registers of its two macros and
gets taps, so it is at least 15 um wide. Each unit is as wide as its widest
row at that minimum. Half of the spare width of the core (27.84 um) then
widens every channel of the widest rows, by at most 5 um (2.78 um in run
place-2), and the rest goes to the front end and output columns. The
north rows of the box sums hold one macro fewer than the south rows, so their
channels are wider.

The macros are 8.36 um wide and 28.0 um (64x64), 33.6 um (128x64) and 42.0 um
(256x32) tall. The central band between the rows runs from y = 44.16 um to
78.96 um, set by the curve macros. The column-sum words of both box sums run
east along this band.

12.3 Pins
---------

The stream pins enter the central band on M4, 1 um clear of the macro rows.
Every other pin stands on the north edge on M5, above the coefficient column,
where no macro stands. Both data buses are placed as groups. The pin placer
keeps two tracks (0.096 um) between pins, so the length that an edge's pins
need is its pin count times 0.096 um. Every port except the two clocks meets
a BUFx4 port buffer just inside the core, and every tie load a tie cell of
its own, both inserted at placement.

.. table:: Pins by edge (run place-2)

   =====  ==========================================  ====  ==================  =======  ======
   Edge   Interfaces                                  Pins  Region (um)         Length   Needed
                                                                                (um)     (um)
   =====  ==========================================  ====  ==================  =======  ======
   West   input stream                                69    y 45.16 to 77.96    32.80    6.6
   East   output stream                               69    y 45.16 to 77.96    32.80    6.6
   North  APB (88), irq, clocks and resets (4),       127   x 86.49 to 120.93   34.44    12.2
          scan (34)
   =====  ==========================================  ====  ==================  =======  ======

12.4 Taps and keep-outs
-----------------------

TAPCELL_ASAP7_75t_L cells serve as taps, 25 um apart in every row, and as
endcaps at the row ends and macro edges. Run place-2 has 980 taps and 4,448
endcaps (158.3 um2). Every macro has a halo of 1 um that holds no cell and no
tap. The last 3 um of every channel at its mouth on the central band carry a
soft placement blockage, so that the wires into the channel have room. The
mouth lies at the inner edge of the shorter of the channel's two macros.

13 Clock tree and scan
======================

13.1 Clock tree
---------------

core_clk enters on the north edge above the coefficient column. Its tree runs
down the column to a trunk along the central band, and branches leave the
trunk north and south into each macro channel and across the coefficient
column. The clock pins of the SRAMs (rclk and wclk of every fakeregfile, clk of
every fakeram7) are sinks of the same tree as the registers and are balanced
with them, so there is no separate macro tree and no latency offset. Tree
buffers are LVT cells, and the tree is built with the wire RC of M5 and above.
apb_pclk drives only the register file and the APB-domain flops below the
north pins.

Port budgets count from the mean clock arrival of all registers, so the
registers on port paths must stay close to it. After the tree is built, its
buffers are sized so that no clock pin sees more than 42 ps of slew at the
slow corner on placement estimates, which keeps the routed tree well inside
the limit of 60 ps at the typical corner, and a buffer that drives clock pins
only is split in two once it has reached BUFx16f. Then a leaf that clocks
port registers more than 20 ps after the mean, at placement estimates, is fed
from one level further up the tree until none is late, and a leaf that clocks
them more than 25 ps before the mean gets one tree buffer ahead of it. The
buffers are sized once more after that, and again on the global routes. The
routed tree of run final-7 reaches its sinks as given below.

.. table:: Clock arrivals of run final-7, mode func

   ==========  ======  ==============  ==================  ==================
   Clock       Corner  Mean insertion  Port registers      SRAM clock pins
   ==========  ======  ==============  ==================  ==================
   core_clk    slow    309.2 ps        283.2 to 338.8 ps   306.4 to 339.8 ps
   core_clk    fast    177.0 ps        161.6 to 206.4 ps   181.8 to 212.3 ps
   apb_pclk    slow    194.2 ps        181.9 to 193.1 ps   --
   apb_pclk    fast    108.8 ps        101.4 to 108.9 ps   --
   ==========  ======  ==============  ==================  ==================

The worst clock-pin slew of run full-7 is 39.8 ps at the typical corner.

Every clock gate is an ICGx1 cell behind ``dde_clock_gate``, with its test
enable on scan_en, so every gate is open during scan shift. The netlist of
run place-2 holds 11 gates: one each in the front end, both box sums, the
output unit, the tone pipeline and the curve builder, three in the coefficient
unit (one common and one per lane) and two in the register copy (holding and
shadow registers).

13.2 Scan
---------

Synthesis maps every register to DFFHQN cells, because DFFHQx4 has no scan
twin. Before global placement each of these flops outside a synchronizer is
swapped for the SDFH cell of the same drive and Vt, with SE on scan_en, so that
the placer sees the final cell size. After global placement the flops are
stitched by location. The core-domain flops are sorted west to east and cut
into 15 columns of equal count, which are chains 0 to 14 from west to east.
Each chain runs south through the west half of its column and back north
through the east half, so both ends lie near the north pins. Chain 15 holds
every flop of the APB domain. The flops of the two reset synchronizers and of
the eight crossing synchronizers stay plain DFFHQN cells and are on no chain.
The RTL ties scan_out to 0, and stitching replaces each tie with the last
flop of its chain.

ASAP7 scan flops have only a QN output, so each chain runs from QN to SI and
the data is inverted at every stage. Test patterns must account for the
inversion.

scan_en reaches about 9,200 loads (every SE pin and the test enables of the
clock gates). It is built as a buffer tree from its north pin before the
electrical repair. A root buffer at the centre of the core drives one branch
buffer for each block of 4 x 4 tiles of a 16 x 8 grid over the core, and each
branch drives one leaf buffer for each tile that holds loads, placed at the
centre of its loads. The functional constraints hold scan_en at 0.

The tester shifts with core_clk and apb_pclk in phase at 100 MHz, and in each
capture cycle it pulses only one of the two clocks. The shift constraints time
scan_en against core_clk, which gives the APB domain's SE pins a path from
core_clk at the same 100 MHz, and they check no hold on paths between the
domains. If both clocks captured together, the paths from the APB domain into
the core would miss hold at 184 of their 189 endpoints at SS and 188 at FF, by
up to 93.2 ps and 63.4 ps, because the APB domain's registers are clocked about 115 ps before the
core's at SS (mean arrivals of 194.2 and 309.2 ps, run final-10). The
synchronizer flops are on no chain, so the pattern generator must treat their
contents as unknown.

.. table:: Scan chains (run place-2)

   ========  ==========  ===============================
   Chain     Clock       Flops
   ========  ==========  ===============================
   0 to 14   core_clk    582 or 583 each, 8,736 in all
   15        apb_pclk    436
   none      both        26 synchronizer flops
   ========  ==========  ===============================

14 Power grid and IR drop
=========================

Signals use M1 to M7, and M8 and M9 carry only power. Power enters from the
chip grid at the ends of the M9 straps on the north and south edges, and the
sign-off configuration names exactly these 174 points (43 straps of VDD and 44
of VSS, fed at both ends) as the supply sources. The grid is built from the following
straps, each pitch being that of one supply net.

.. table:: Grid straps

   ======  ==========  =========  =========  ==========================================
   Layer   Direction   Width      Pitch      Role
   ======  ==========  =========  =========  ==========================================
   M1, M2  horizontal  0.018 um   0.54 um    followpins on every cell row
   M5      vertical    0.12 um    5.4 um     mesh, tied to M2 by stacked vias
   M6      horizontal  0.288 um   5.4 um     mesh
   M7      vertical    0.544 um   10.8 um    sparse straps
   M8      horizontal  1.6 um     10.8 um    wide straps
   M9      vertical    1.6 um     5.4 um     wide straps, extended to the die edge
   ======  ==========  =========  =========  ==========================================

M3 and M4 carry no straps. Each macro is reached by M5 straps 0.12 um wide at
a pitch of 1.08 um laid over it and connected down to its M4 supply pins and
up to M6. The V6 and V8 via arrays use a wider cut pitch (0.08 um and
0.114 um) than their defaults, which break the kit's cut-spacing rules.

The macro power is the specification's figure, and the logic power is an
estimate from the timer's power report on the database of run place-2 at the
typical corner (0.70 V) and 1.0 GHz, with an activity of 0.1 on the inputs
propagated through the logic and ideal clocks. The clock tree was not built
in that run and is given an allowance.

.. table:: Power estimate at 1.0 GHz

   ================================  ========  ======================
   Load                              Power     Basis
   ================================  ========  ======================
   20 fakeregfile macros at 1.5 mW   30.0 mW   specification
   2 fakeram7 macros at 1.0 mW       2.0 mW    specification
   flops, logic and clock gates      55 mW     estimate, run place-2
   clock tree                        5 mW      estimate
   total                             92 mW     131 mA a rail
   ================================  ========  ======================

The limit is a static drop of 3% of the supply on each rail, 21 mV at 0.70 V.
M9 has 0.4 ohm a square in the sign-off's resistances, so the first grid,
with M8 and M9 straps at 21.6 um, dropped 6.4%, a third of it already in the
M9 run from each feed point. The present grid has four times the M9 straps,
twice the M8 straps and twice the M5 straps over the macros (runs final-2 and
final-3).

The sign-off command judges the drop at the power of the simulated workload,
with each macro at the power of its Liberty view. That view gives about
5.2 mW a register file at this activity, more than the 1.5 mW and 1.0 mW a
macro that the table above assumes, and it is a typical-only view. Power and
IR drop are therefore judged at the higher macro power and are estimates. At
the workload's 148.5 mW, of which 111.4 mW are the macros, run final-10
reads 2.33% on VDD and 2.29% on VSS.

15 Main sizes and margins
=========================

The RTL is timed against the rev B period of 1.000 ns at the slow corner. A
register-to-register path at that period is shared out as follows, with the
5% OCV applied to the clock-to-Q and logic delay. The SRAM figures rest on the
kit's typical-only views and are estimates.

.. table:: Clock period budget at 1.000 ns

   ===============================================  ============
   Item                                             Budget
   ===============================================  ============
   period                                           1,000 ps
   setup uncertainty                                30 ps
   library setup, SDFHx1                            29 ps
   clock-to-Q, SDFHx1, mean of run place-2          about 75 ps
   OCV, 5% of clock-to-Q and logic                  about 45 ps
   logic                                            about 821 ps
   SRAM clock-to-output, typical                    218 ps
   SRAM clock-to-output with its 10% derate         240 ps
   logic after an SRAM read                         about 670 ps
   SRAM input setup, typical                        50 ps
   logic before an SRAM input                       about 800 ps
   ===============================================  ============

Once the clock tree is built, the skew between launch and capture and the
derate on the clock paths beyond their common point also come out of the logic
share. Port budgets count from the mean clock arrival at the registers, so the
insertion delay of the tree is not charged to them.

.. table:: Port budgets

   ============================================  ====================  ========================
   Ports                                         Outside the block     Left inside at 1.000 ns
   ============================================  ====================  ========================
   ``s_axis_*`` inputs and s_axis_tready         45% of the period     520 ps
   ``m_axis_*`` outputs and m_axis_tready        40% of the period     570 ps
   ``apb_*`` and irq, both modes                 4.5 ns                5.47 ns
   scan_en, scan_mode and chains 0 to 14, func   45% in, 40% out       520 ps, 570 ps
   chain 15 ports, func                          45% in, 40% out       5.47 ns, 5.97 ns
                                                 of 10 ns
   core_rst_n, apb_presetn                       45% of the period     one core period to
                                                                       the synchronizer
   every other port, shift                       45% of 10 ns          5.47 ns
   ============================================  ====================  ========================

The remaining margins are given below.

.. table:: Margins

   ===================================  ================================  ===================================
   Quantity                             Limit                             Value
   ===================================  ================================  ===================================
   placed setup WNS at 1.000 ns         -50 ps or better                  +99.5 ps, no endpoint below 0
                                                                          (run place-2)
   latency at LANES = 2                 44 cycles                         42 cycles, fixed (section 6.4),
                                                                          also in rev B1's bench
   SLVT cells                           25% of standard cells             0.07%, 48 cells (run final-8); rev
                                                                          C 0.15%, 103 cells (run revc-2)
   rev B ECO, changed or added          3% of instances, 2,072 of         0 (run revb-2)
   instances                            69,078 in run final-7
   rev C ECO, changed or added          3% a round, 2,072 over all        101 in round 1, 101 in total
   instances                            rounds                            (run revc-1)
   routed setup and hold at 1.0416 ns   0 ps or better                    +47.1 ps and +7.6 ps (run full-8)
   endpoints under 41.6 ps of setup     recorded at freeze                0 (runs final-4, final-7, final-8)
   slack at 1.0416 ns
   routed setup and hold at 1.000 ns    0 ps or better                    +5.5 ps and +7.6 ps (run revb-2)
   routed setup and hold at 0.9091 ns   0 ps or better                    +38.0 ps and +6.5 ps (run revc-2)
   clock-pin slew at TT                 60 ps                             39.8 ps (run full-8), 40.5 ps
                                                                          for rev C (run revc-2)
   static IR drop                       3% a rail                         2.30% VDD, 2.26% VSS (run full-8),
                                                                          2.40% and 2.36% at 1.000 ns (run
                                                                          revb-2), 2.63% and 2.59% at
                                                                          0.9091 ns (run revc-2), section 14
   ===================================  ================================  ===================================

No endpoint of run place-2 fails at 1.000 ns. The worst path runs from the
input port s_axis_tvalid into the stream register of the front end (+99.5 ps)
and is timed against the 45% input budget of the port. The worst internal
paths lie in the tone unit, from the stream register of the curve builder into
its clip stage (+120.6 ps and more). Hold at the fast corner is -20.3 ps in the
same run, before the clock tree is built.
