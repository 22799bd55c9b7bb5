.. ==============================================================
.. final-2.rst : port buffers, scan enable, grid and ties
.. ==============================================================

=========================================================
Runs place-3, final-2 and full-3: buffers, grid and ties
=========================================================

Runs place-3 and final-2 take the misses of run full-1 into the flow. Run
full-3 is the whole sign-off run on the database of run final-2, and its
misses led to run final-3 (final-3.rst).

1 Run place-3: scan enable free in every stage
==============================================

The functional constraints hold scan_en at 0, and the electrical repair
leaves constant nets alone, so in run full-1 all 9,198 SE pins hung on the
unbuffered port net. Run place-3 lifted the case analysis on scan_en in every
stage from global placement on, so that the net would be buffered and the
shift paths would get hold repair. Placement then reported::

   [INFO RSZ-0094] Found 8795 endpoints with setup violations.
          0* |  ... | -1287.472 | ... | u_frontend.skid_pixels\[41\]_reg/SE
       final |  ... |  -772.532 | ... | u_regs.copy.holding\[54\]_reg/SE

Timing-driven global placement had already buffered the freed net as a chain
of about 40 BUFx24 cells along the core, 2.2 ns from end to end, and the
paths from scan_en, whose input delay counts from core_clk, also reached the
APB-domain flops of chain 15 with a one-cycle relation. Neither kind of path
is timed in any sign-off mode, since scan_en is constant in each, so the
setup repair would only have chased them. The run was stopped at the clock
tree.

Three ways of building the net were then compared on the same global
placement, each as a placement stage alone.

.. table:: Scan enable buffering at placement (slow corner, placement estimates)

   ===================================  =================  ======================
   Repair                               Latest SE arrival  Cells after placement
   ===================================  =================  ======================
   fanout limit of 24 on every net      1,316 ps           69,314
   fanout limit of 16 on scan_en alone  1,271 ps           69,116
   plain electrical repair              1,658 ps           68,518
   ===================================  =================  ======================

None gives a balanced tree, and only the slew and load of the net are
judged, so the plain repair was kept. place.tcl lifts the case analysis
for the port buffers and the electrical repair only, and sets it again
before setup repair. The other stages keep the functional constraints as
they are.

2 Run final-2
=============

Run final-2 (commit 9578bbc) adds the following to the flow.

* Port buffers: buffer_ports puts a BUFx4 at each of 118 inputs and 98
  outputs, and scan_mode, which is still held constant, gets its buffer by
  name.
* Scan enable: its port buffer and 139 repair buffers on 5 nets.
* Supply grid: M8 straps at a pitch of 10.8 um instead of 21.6 um, and M9
  straps at 5.4 um instead of 21.6 um. In run full-1 the drop was already
  25 mV on the rows next to the feed points, so most of it lay in the M9 run
  from each feed point to the first M8 crossing. The sign-off sources follow
  the 174 new strap ends.

The flow's final reports then stopped on the project's own clock check::

   FAIL  port           core_clk port registers 282.3 to 365.7 ps, 53.6 ps from the mean (limit 30)

3 Run full-3
============

Run full-3 is the whole sign-off run on the database of run final-2. Its
verdict was::

   SIGNOFF FAIL tamworth_dde (not signed off): 26 passed; failed: ir, clocks, electrical

The port buffers and the scan enable passed, and the rows for them in
signoff/pending matched nothing. Three misses remained.

* ir: ``drop/VSS: 3.08 % (at most 3), 21.6 mV at
  u_boxsum1.history[0].ram.macro``; VDD passed at 2.83%. The rows next to the
  feed points now read 6 to 10 mV, the core's middle 14 to 15 mV and the
  north macros up to 21.6 mV. The last 6 mV lie between the M6 mesh and the
  macro's M4 pins, along M5 straps 2.16 um apart.
* clocks: ``port_skew/func/SS/core_clk: 0.053055 ns (at most 0.05208),
  u_outpack.buffer[2][38]_reg/CLK at 0.3439, mean 0.2909; 13 of 370 port
  registers over``. The leaf of the free register tree that clocks most of
  the output registers hung one level lower in the tree than its
  neighbours (its input at 310 ps against 281 ps), so they came 54 ps after
  the mean of all registers.
* electrical: ``slew/func/SS: 14 pins over; worst
  u_boxsum1.s1_square_rows[77]_reg/D 3.781 ns``. Synthesis leaves one tie
  cell of each kind in a module, and one TIELOx1 drove 102 pins (496 fF)
  across the first box sum, the unused bits of the SRAM write words among
  them. The
  repair leaves constant nets alone.

.. table:: Runs full-1 and full-3

   ===========================  ==================  ==================
   Figure                       full-1              full-3
   ===========================  ==================  ==================
   setup slack, 1.0416 ns       +53.6 ps            +43.1 ps
   hold slack                   +5.9 ps             +7.2 ps
   slow-corner hold (flow)      -1.1 ps             +25.7 ps
   standard cells               67,447              67,737
   cell area                    9,763.2 um2         9,836.3 um2
   IR drop VDD, VSS             6.07%, 6.42%        2.83%, 3.08%
   SE pins over the slew limit  9,198               0
   ports without a buffer       77                  0
   port register skew           28.0 ps             53.1 ps
   clock skew                   57.2 ps             88.9 ps
   clock-pin slew (typical)     51.0 ps             53.9 ps
   power                        177.1 mW            177.1 mW
   ===========================  ==================  ==================

Run final-3 answers each of the three misses (final-3.rst).
