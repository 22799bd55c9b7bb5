.. ==============================================================
.. revc-0.rst : rev B's database at 909.1 ps, before rev C's rounds
.. ==============================================================

==================================================
Run revc-0: failing endpoints of rev C by class
==================================================

Rev C runs core_clk at 909.1 ps (1.1 GHz) and is reached by ECO rounds on
rev B's routed database. Run revc-0 is the survey that precedes the first
round: ``make rev_c_survey`` (eco/survey.tcl) on rev B's database of run
revb-1 with its extracted parasitics at both corners and the functional
constraints at 909.1 ps. ``make rev_c`` runs it again on every build, and
run final-8 gave the same figures. One session holds both corners, so its
TNS differs from the per-corner timing of flow/scripts/report_final.tcl,
which reads the same 101 failing endpoints and -85.4 ps at SS but a TNS of
-2,585.0 ps.

1 Start
=======

Rev B's database fails 101 setup endpoints at SS and none at FF. Hold at FF
keeps +7.6 ps, and 17,216 cells may still become SLVT under the 25% limit::

   setup WNS, slow corner          -85.4 ps
   setup TNS, slow corner        -2530.9 ps
   hold WNS, fast corner             7.6 ps
   standard cells                  69056
   SLVT cells                         48 (0.07 %)
   SLVT cells free to 25 %         17216

2 Classes
=========

An endpoint's class is its register or macro pin with the bit indices taken
out. The table below gives each class at SS, the worst hold slack of its
endpoints at FF, and the most hold cells, buffers and SLVT candidates on one
of its paths. The last column counts the distinct cells on all of the class's
failing paths that a round may change (registers included, clock tree cells
excluded).

.. table:: Failing setup endpoints by class, run revc-0

   ==============================================  ====  ======  =======  ========  ============  ============  ===  =====
   Class                                           Ends  Worst   TNS      Hold, FF  Hold cells    Buffers       LVT  Cells
   ==============================================  ====  ======  =======  ========  ============  ============  ===  =====
   u_tone.lanes[*].histogram.counts/wdata_in       24    -85.4   -1130.5  +35.1     6, 548.6 ps   0             15   85
   u_boxsum2.sumb_p3                               8     -75.5   -192.4   +40.2     0             3, 223.0 ps   17   43
   u_boxsum2.suma_p3                               3     -51.2   -95.2    +48.1     0             3, 223.0 ps   17   33
   u_boxsum1.sum2_p5                               19    -46.7   -439.8   +44.8     0             5, 374.6 ps   16   122
   u_boxsum1.enter_pixels                          19    -45.8   -331.7   +26.3     0             6, 459.6 ps   13   105
   u_coef.lanes[*].datapath.d_1                    6     -45.6   -120.0   +46.7     0             4, 316.5 ps   15   36
   u_outpack.buffer (from m_axis_tready)           21    -17.0   -215.7   +26.2     0             3, 195.1 ps   7    48
   u_tone.lanes[*].lookup.curve/wd_in              1     -5.5    -5.5     +31.0     4, 388.5 ps   0             15   15
   ==============================================  ====  ======  =======  ========  ============  ============  ===  =====

Slacks are in ps. 483 distinct cells lie on all the failing paths together.

3 Causes and what each class can give
=====================================

Histogram writes. The worst path runs from count_stage3[3]_reg through the
increment's chain of eleven OR gates (about 480 ps) into the write data of the
lane 0 histogram macro, with three HB4xp67 hold cells of 92.0, 72.0 and
154.8 ps at SS. They were put in by rev A's hold repair at FF, where the
macro's wclk arrives 60.7 ps after the launching register, since the SRAM
branch of the tree is balanced at SS alone. The same path keeps +50.7 ps of
hold at FF, and the class no less than +35.1 ps. The hold cells can give back
their delay down to a hold margin at FF, and the OR chain can take SLVT.

Window sums of the second box sum. sum_double[1]_reg drives its fanout through
place2955 (BUFx5), fanout4759 (BUFx2, 89.0 ps) and fanout4758 (BUFx2, 85.0
ps) ahead of the adder, 223 ps of buffering. The two BUFx2 cells of the
fanout tree, built at the bound of 40 loads, drive too much wire; they can be
sized up or removed.

First box sum and coefficient input. sum2_p5 waits on two BUFx2 fanout cells
of 109.6 and 102.5 ps, enter_pixels on an INVx1 of 102.9 ps and two BUFx2 of
79.8 and 131.0 ps, and d_1 of the coefficient unit on BUFx2 cells of 115.5
and 98.3 ps. Sizing those drivers and the launching registers gives the most.

Output stream. m_axis_tready reaches the output skid registers through an
OR3x2 (79.2 ps), an AND4x2 (91.4 ps) and a BUFx2 of 100.1 ps. The margin of
26.2 ps at FF allows SLVT swaps there.

Curve writes. One endpoint at -5.5 ps passes four hold cells of 388.5 ps.

4 Estimate
==========

Every failing path can be repaired by cells on it, so the 483 cells are the
bound of a round that changes each of them once, against 2,072 allowed over
all of rev C's rounds (3% of rev A's 69,078 instances) and 2,072 in one
round. The hold cells of the histogram class number 34. Sizing of the BUFx2
fanout cells and SLVT swaps on the OR chain and the adders are expected to
need fewer than 200 instances, and no new buffer is needed, because every
class has a slow driver to size or a buffer to remove. Hold at FF has at
least +26.2 ps on every failing class, which bounds the SLVT swaps that a
class can take before hold repair would add cells.
