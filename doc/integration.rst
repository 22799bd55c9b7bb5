.. ==============================================================
.. integration.rst : notes for chip integration of tamworth_dde
.. ==============================================================

================================
TAMWORTH-DDE Integration Notes
================================

1 Block
=======

``tamworth_dde`` is one flat hardened block. It has two clocks, two
asynchronous resets, an APB4 slave, an interrupt, two 64-bit AXI4-Stream ports
and a scan interface of 16 chains. Its ports and registers are given in the
TAMWORTH-DDE Interface, and its function in the TAMWORTH-DDE Specification.

2 Clocks and resets
===================

core_clk runs at 960 MHz on rev A and at 1.0 GHz on rev B, and apb_pclk at
100 MHz. The two clocks are asynchronous, and every crossing inside the block
is synchronized. Both resets are asserted asynchronously and may be released
at any time. Each must stay low for the minimum length that the Interface
gives, with both clocks running. The two domains may be reset separately.

In scan test both clocks run at 100 MHz. scan_mode bypasses the reset
synchronizers, so the reset ports drive the domains directly, and scan_en opens
every clock gate. Chains 0 to 14 are clocked by core_clk and chain 15 by
apb_pclk. Scan chains start at scan_in and end at scan_out, and the scan flops
pass data inverted (SDFH cells give QN), which the pattern generator must know.

3 Stream ports
==============

The read DMA sits on the west edge and the write DMA on the east edge. The
input budget is 45% of the core period on s_axis_* and 40% on m_axis_*, and
every stream output is a register output.

Within a row the engine takes one input beat every two cycles at LANES = 2,
and raises s_axis_tready only in cycles in which it takes a beat, so a read DMA
that offers continuously sees tready toggle. The read DMA must start each frame
with TUSER bit 0 and the stream in TUSER bit 1, and must send exactly the
geometry that the frame's bank holds. The engine keeps s_axis_tready at 0 while
it builds a curve after each frame, until the read DMA offers the next frame.

The write DMA should drop m_axis_tready only between rows, where it derives its
addresses. The engine keeps the AXI4-Stream rules for any pattern of ready.
The latency from input row y+6 to output row y is exactly 42 core cycles
whenever the source keeps up and the sink is ready, and each stall cycle delays
every later beat by one cycle.

4 Software
==========

After reset, software waits for STATUS.CORE_READY, programs both banks, sets
IRQ_ENABLE and CTRL.ENABLE, and starts the DMAs. Settings written before a
frame starts apply to that frame, and settings written during a frame apply
from the next frame of that stream. FRAME_DONE is raised when a frame's last
output beat has left, and FRAME_COUNT counts those frames. STREAM_ERROR is
raised for every break of the frame format, and the engine then keeps its own
row count.

APB transfers never wait: apb_pready is 1 in every access phase. While the
APB domain is in reset, a transfer completes with PSLVERR.
