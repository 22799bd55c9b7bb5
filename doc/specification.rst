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
rev A's routed database raised to 1.0 GHz by timing ECO, with no change of
function.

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
only sizing parameter. Throughput is LANES pixels per cycle.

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
image in 14.4 format. With A the window mean of a / 16384, (ma I) >> 10 is at
most 262128 A and mb at most 262139 (1 - A), so q never exceeds 262139 and
needs no clamp.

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
never stalled. L is fixed at 42 cycles at LANES = 2. Each cycle in which the
pipeline does not advance delays both streams by one cycle.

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

7 Input and output flow control
===============================

Within a row the front end takes one beat every 4/LANES cycles, and it raises
s_axis_tready only in a cycle in which an accepted beat enters the gearbox in
the next advancing cycle. A read DMA that holds s_axis_tvalid at 1 therefore
sees s_axis_tready toggle within a row at LANES = 2, and every beat has the same
latency however the source paces its beats. The read DMA's rate within a row is
one beat every two cycles at LANES = 2.

s_axis_tready is 0 while the core is in reset, during the virtual rows, while
the curve builder runs, while the register copy is taken, and while CTRL.ENABLE
is 0 between frames. After the curve build the engine keeps s_axis_tready at 0
until s_axis_tvalid is seen, then takes the register copy, then accepts the
frame's first beat. Settings written before a frame starts therefore apply to
that frame.

m_axis_tvalid follows the output beats. The write DMA drops m_axis_tready only
between rows, but the engine keeps the AXI4-Stream rules for any pattern of
m_axis_tready, including a sink that waits for m_axis_tvalid before raising
m_axis_tready.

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

9 Resets and crossings
======================

Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Registers use synchronous reset from
the synchronizer output. Every clock gate is held open while its domain's reset
is asserted. In scan_mode the reset port drives the domain directly.

A reset of one domain leaves the other running. Events that cross from the core
to the APB side (frame done, stream error) are held pending in the core and
sent as toggles that flip only after the APB side has returned the previous
level, so events in close succession are merged and never lost. A domain that
leaves reset takes the other side's toggle levels as its reference, so a reset
never raises an event.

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
   *_valid               --     1            slot holds output pixels of an output row
   *_stream              --     1            stream of the frame
   *_first               --     1            first slot of the frame's first output row
   *_row_last            --     1            last slot of an output row
   *_frame_last          --     1            last slot of the frame's last output row
   *_base                --     18 LANES     base q per lane
   *_pixel               --     14 LANES     input pixel I at the centre, per lane
   ====================  =====  ===========  =================================================

The second box sum's outputs are named ``bs2_*`` and the tone unit's inputs
``in_*``. The tone unit's outputs to the output unit are ``out_valid``,
``out_stream``, ``out_first``, ``out_row_last``, ``out_frame_last`` and
``out_pixel`` (12 LANES bits), 6 advancing cycles after its inputs. The tone
unit also has ``gain_visible`` (8), ``limit_visible`` (12), ``plateau_visible``
(24), the same three for thermal, and outputs ``tone_busy`` and ``tone_ready``
(initial clear and load finished since reset).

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
   limit_*, plateau_*,                       widths as in the Interface register tables
   width_*, height_*,
   count_*
   frame_done            in     1            core event pulse
   stream_error          in     1            core event pulse
   core_busy             in     1            STATUS.BUSY source
   core_ready            in     1            STATUS.CORE_READY source (tone_ready)
   ====================  =====  ===========  =================================================

.. table:: Wrappers

   ====================  ===============================================================
   Module               Ports
   ====================  ===============================================================
   dde_ram_2p_64x64      clk, read_enable, read_address[5:0], read_data[63:0],
                         write_enable, write_address[5:0], write_data[63:0],
                         write_mask[63:0]
   dde_ram_2p_128x64     as above with 7-bit addresses
   dde_ram_1p_256x32     clk, enable, write_enable, address[7:0], write_data[31:0],
                         read_data[31:0]
   dde_clock_gate        clk, enable, test_enable, gated_clk (ICG cell)
   dde_sync              clk, rst, d, q: two-stage synchronizer, parameter WIDTH
   dde_reset_sync        clk, reset_n, scan_mode, rst: asynchronous assertion,
                         two-stage release, bypassed in scan_mode
   ====================  ===============================================================

11 Timing targets and margins
=============================

.. table:: Clocks and modes

   ==========  ==================================  ==========  =====================
   Clock       func                                shift       Uncertainty (setup,
                                                               hold)
   ==========  ==================================  ==========  =====================
   core_clk    1.0416 ns (rev A), 1.000 ns (rev B)  10 ns       30 ps, 8 ps
   apb_pclk    10 ns                               10 ns       30 ps, 8 ps
   ==========  ==================================  ==========  =====================

Setup is checked at SS, 0.63 V, 100 C and hold at FF as well, each with 5% OCV
on cells and nets. The kit's SRAM views are typical only and take a 10% derate.
In ``func`` scan_en and scan_mode are 0. In ``shift`` both are 1, every clock
gate is open and each clock runs at 100 MHz. Capture uses the functional paths
and is timed by ``func``.

The RTL is pipelined for rev B: placed timing at the slow corner against
1.000 ns, with scan flops, clock gates, OCV and uncertainty, must reach a WNS
of -50 ps or better before rev A is implemented, because rev B may only size,
swap Vt, buffer and move cells. Before rev A's netlist is frozen, a trial ECO
on its routed database must close 1.000 ns within 3% of instances and within
the SLVT share of 25% of cells. Rev A records the number of endpoints with less
than 41.6 ps of setup slack at freeze.
