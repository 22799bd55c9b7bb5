.. ==============================================================
.. revc-1.rst : rev C round 1 at 909.1 ps
.. ==============================================================

=============================================
Run revc-1: rev C round 1 at 909.1 ps
=============================================

Round 1 (eco/revc_round_1.tcl, with eco/rounds.tcl and eco/queries.tcl)
reads rev B's routed database (run revb-2, equal to that of run revb-1) with
its extracted parasitics at both corners and the functional constraints at 909.1 ps, and finds its work
by query. Run revc-1 is the round as ``make signoff`` of run final-8 ran it
(commit 385cb4d, eight threads). The classes and causes are those of run
revc-0. Two trials came first (section 5).

1 What the round does
=====================

The round has three steps, each found by query.

* Hold cell trade. Every HB cell on a failing setup path is timed at each
  other HB size, and keeps the one that gives the most setup slack through it
  while its hold slack at FF stays at 10 ps or more and its output slew at
  SS under 85% of the 320 ps limit. 34 cells were traded: 26 to HB1xp67, 6 to
  HB2xp67 and 2 to HB3xp67, all from HB4xp67.
* Setup repair. The block is routed globally afresh and the resizer repairs
  setup on those estimates to a margin of 20 ps, with Vt swaps, sizing of
  cells and registers and buffer removal only. Hold cells are held as they
  are. On rev B's database the estimates read 20 ps worse than extraction
  (-104.5 ps against -85.4 ps), which leaves margin after routing. The
  resizer took under a minute for the 321 endpoints under its margin, with
  86 resizes (68 of them Vt swaps) and 6 buffers removed.
* Hold repair at 5 ps on the same estimates found nothing to do (6.2 ps).
  The round then counts failing hold endpoints and slew or load violators,
  and stops before routing on any (0 and 0).

Changed and added cells keep their places where they fit. Only resized cells
move in the legalization. Every signal net is then routed again from the new
guides, except the clock nets, which keep their wires unless they reach a
resized cell: 543 of the 552 clock nets kept theirs. The round stops on any
router marker. It took 20.2 minutes, most of them in detailed routing (69,542
nets, 0 markers).

2 Instances changed
===================

The round changed 101 instances of 69,078, against 2,072 allowed in one
round and over all of rev C's rounds. The counts by kind come from the
round's report and agree with scripts/check_eco.tcl and the sign-off's frozen
check of run revc-2 (cells_resized 95, cells_removed 6, cells_moved 8,
cells_added 0).

.. table:: Instances changed by round 1, run revc-1

   =======  ==========  =====  =====  ========  =====  =======
   Resized  Vt swapped  Moved  Added  Removed   Total  Limit
   =======  ==========  =====  =====  ========  =====  =======
   50       45          8      0      6         101    2,072
   =======  ==========  =====  =====  ========  =====  =======

The eight moved cells are among the resized ones. Set against the cells of
each class's failing paths in run revc-0, the changes fall as follows. A cell
on the paths of several classes counts in the first of them.

.. table:: Changes by class, run revc-1

   ==============================================  =======  ==========  =======  ===========================================
   Class                                           Resized  Vt swapped  Removed  What the round did
   ==============================================  =======  ==========  =======  ===========================================
   u_tone.lanes[*].histogram.counts/wdata_in       32       4           0        hold cells traded, SLVT on the OR chain
   u_boxsum2.sumb_p3 and suma_p3                   2        15          1        fanout buffer removed, adder to SLVT
   u_boxsum1.sum2_p5                               3        0           0        fanout BUFx2 sized up
   u_boxsum1.enter_pixels                          1        1           1        INVx1 to INVx2, one fanout buffer removed
   u_coef.lanes[*].datapath.d_1                    3        0           0        INVx1 to INVx2, fanout buffers sized up
   u_outpack.buffer (from m_axis_tready)           1        1           0        BUFx2 to BUFx3, AND4x2 to SLVT
   u_tone.lanes[*].lookup.curve/wd_in              3        0           0        hold cells traded
   on no failing path of rev B's database          5        24          4        paths under 20 ps on the estimates
   ==============================================  =======  ==========  =======  ===========================================

Registers took part: ten SDFHx1 registers became SLVT and one
(u_boxsum2.sum_double[1]_reg) became SDFHx2 in SLVT, among them launching
histogram count registers and the second box sum's window sum registers. No clock buffer, clock gate or macro changed.

3 Result
========

The round's own extraction, timed in one session with both corners, gives
the figures below. ``make rev_c`` then wrote rev C's views (eco/finish.tcl)
and timed them one mode and corner a session, with the same figures, which
the sign-off of run revc-2 also read.

.. table:: Timing before and after round 1, ps

   ===========================  ==================  ==================
   Figure                       Before (rev B)      After round 1
   ===========================  ==================  ==================
   setup WNS, func, SS          -85.4               +38.0
   setup TNS, func, SS          -2,585.0            0
   failing setup endpoints      101                 0
   hold WNS, func, FF           +7.6                +6.5
   setup WNS, shift, SS         +569.5              +570.2
   hold WNS, shift, FF          +7.6                +6.5
   slew or load violators       0                   0
   SLVT cells                   48 (0.07%)          103 (0.15%)
   standard cells               69,056              69,050
   ===========================  ==================  ==================

The worst failing endpoints of rev B moved as follows.

.. table:: Paths fixed, setup slack at SS, ps

   ========================================================  =======  =======
   Endpoint                                                  Before   After
   ========================================================  =======  =======
   u_tone.lanes[0].histogram.counts.macro/wdata_in[31]       -85.4    +48.9
   u_tone.lanes[0].histogram.counts.macro/wdata_in[63]       -84.7    +49.9
   u_boxsum2.sumb_p3[40]_reg/D                               -75.5    +167.0
   u_tone.lanes[1].histogram.counts.macro/wdata_in[31]       -67.7    +42.6
   u_boxsum2.suma_p3[33]_reg/D                               -51.2    +122.3
   u_boxsum1.sum2_p5[25]_reg/D                               -46.7    +63.1
   u_boxsum1.enter_pixels[12]_reg/D                          -45.8    +113.2
   u_coef.lanes[0].datapath.d_1[39]_reg/D                    -45.6    +74.7
   u_outpack.buffer[1][34]_reg/D                             -17.0    +40.4
   u_tone.lanes[1].lookup.curve.macro/wd_in[31]              -5.5     +118.8
   ========================================================  =======  =======

The histogram write keeps its last hold cell, now HB2xp67, which drives the
macro pin with 210 ps of slew at SS, inside the limit of 320 ps but above
any slew of rev A's data paths. That hold cell and the one ahead of the OR
chain (hold5105, HB4xp67, 103.6 ps) are now the largest share of the path::

   u_tone.lanes[0].histogram.count_stage3[5]_reg/QN     62.5   345.9 v
   hold5105/Y (HB4xp67_ASAP7_75t_L)                     103.6   449.6 v
   ... eleven OR gates, three of them SLVT ...
   hold5047/Y (HB1xp67_ASAP7_75t_L)                     26.4   919.1 ^
   hold5048/Y (HB2xp67_ASAP7_75t_L)                     121.1  1062.7 ^
   u_tone.lanes[0].histogram.counts.macro/wdata_in[31]        1064.7
   slack (MET)                                                   48.9

4 Worst remaining paths
=======================

87 endpoints lie within 60 ps of failing at SS. The worst are given below.

.. table:: Worst setup endpoints after round 1, SS, ps

   ===================================================  ======  ==============================================
   Endpoint                                             Slack   Start
   ===================================================  ======  ==============================================
   u_boxsum2.product_b_rows[94]_reg/D                   +38.0   u_boxsum2.sumb_p3[15]_reg
   u_boxsum1.leave_pixels[3]_reg/D                      +40.1   u_boxsum1.leave_select[0]_reg
   u_outpack.buffer[1][44]_reg/D                        +40.1   m_axis_tready
   u_outpack.buffer[1][34]_reg/D                        +40.5   m_axis_tready
   u_tone.lanes[1].histogram.counts.macro/wdata_in[45]  +40.9   u_tone.lanes[1].histogram.count_stage3[5]_reg
   ===================================================  ======  ==============================================

Hold at FF is worst on the write address of a first box sum column-sum macro
(u_boxsum1.carry[130]_reg to waddr_in[6], +6.5 ps), the endpoint that is
also worst in rev B (+7.6 ps). The round did not change its cells, and its
1.1 ps follow the rerouted wires around it.

5 Trials
========

Two trials of the round ran on the development build first, from rev B's
database of the same content, each with the same 34 hold cells traded and
the same 101 instances changed.

.. table:: Trials of round 1

   =========  =======  =======  ================================================  ========  ========
   Trial      Commit   Threads  Routing                                           Setup SS  Hold FF
   =========  =======  =======  ================================================  ========  ========
   revc-1a    1cb62ef  8        every signal and clock net routed again           +31.9     +7.2
   revc-1b    cf2819d  6        clock nets kept unless they reach a resized cell  +38.0     +6.5
   =========  =======  =======  ================================================  ========  ========

Trial revc-1a passed the sign-off on the development build in every check but
record, which had no row yet for rev C, and its frozen check passed with the
clock nets routed again, since it compares the tree's cells, places and
sinks. The tree is frozen in an ECO all the same, so the round now keeps the
clock nets' wires. An earlier session of trial revc-1a stopped after writing
its database, because its top script was edited while it ran: OpenROAD reads
the top script one command at a time. No second round was needed, so the
planned round of extracted Vt swaps was dropped. The stop before routing on
a hold or slew miss came after trial revc-1b and changed nothing in the
round.
