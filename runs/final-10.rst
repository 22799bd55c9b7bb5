.. ==============================================================
.. final-10.rst : make signoff after the LANES = 4 mends
.. ==============================================================

==================================================================
Run final-10: make signoff of three revisions, sustained throughput
==================================================================

Run final-10 is ``make signoff THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record`` on a fresh clone of commit 59328ea with an empty build
folder, on the machine of 15 cores and 47 GB. It rebuilt rev A from the
mended RTL (run lanes4-1) and ran rev A, rev B and rev C with the locked
testbench's sustained throughput figure, the workload of two frames of two
256 x 128 strips and the shift constraints' new reasons. A CI run shared the
machine for its first 17 minutes. The run took from 13:33 to 16:02, 148
minutes, and ended::

   SIGNOFF OPEN tamworth_dde (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tamworth_dde_revb (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tamworth_dde_revc (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: every step passed

Every check but the throughput goals passed, and every own step passed. The
goals are listed in signoff/pending, so each verdict is SIGNOFF OPEN, and no
revision is signed off.

1 Layout
========

Rev A's netlist is the same file as before the mends (run lanes4-1), and the
flow repeated the layout: cell area 9,903.54 um2, wire length 355,761 um,
64,906 cells after synthesis, setup +47.1 ps at SS and hold +7.6 ps at FF,
all equal to the figures that runs/signoff.csv held before this run. The earlier build's DEF was not kept, so the files were not
compared byte by byte.

.. table:: Sign-off figures of run final-10

   ===================  ==============  ==============  ==============
   Figure               Rev A           Rev B           Rev C
   ===================  ==============  ==============  ==============
   period               1.0416 ns       1.000 ns        0.9091 ns
   setup WNS, SS        +47.1 ps        +5.5 ps         +38.0 ps
   hold WNS, FF         +7.6 ps         +7.6 ps         +6.5 ps
   sustained rate       1,814.7         1,890.2         2,079.2
   (Mpixel/s)
   power                148.5 mW        154.6 mW        169.6 mW
   IR drop, VDD / VSS   2.33% / 2.29%   2.42% / 2.38%   2.66% / 2.62%
   checks passed        27              28              28
   ===================  ==============  ==============  ==============

The power rose by 2.2% against release 1.1, because the gaps between
frames, in which the datapath idles, take 1.1% of the new workload's time
against 11.6% of the old one's. Rev C's round reproduced run revc-1 (101
instances: 50 resized, 45 Vt swapped, 8 moved, 6 removed), and its ECO check
counted 50,580 nets with changed wires. Of the figures in runs/signoff.csv,
only the throughput and the power changed for the three revisions, and the
hand-off of each revision passed its model comparison.

2 Throughput
============

The bench's workload run gives the sustained rate from the first beat of frame
0 to the first beat of frame 1::

   FIGURE mpix_s 1814.7
   NOTE: 65536 pixels of frames 0 to 0 in 34672 cycles, from the first beat of frame 0 to the first beat of frame 1
   NOTE: 126 output rows of 256 pixels in 16128 cycles within a strip (1920.1 Mpixel/s), latency 42 to 42 over 31232 beats

A frame of two 256 x 128 strips takes 2 x 134 x 128 = 34,304 cycles, since
each strip's six virtual rows hold s_axis_tready at 0, and 368 cycles of
drain, curve build and register copy follow before the next frame's first
beat. The engine therefore sustains 1.89 pixels a cycle against the 2 of the
requirements. Two strips a frame put a strip boundary inside the measured
span, and strips of 128 rows keep the case at 32,768 beats, half of the
testbench's store, with the six virtual rows at 4.5% of a strip's time. No
frame shape reaches 2 pixels a cycle, since even strips of 4,096 rows lose 6
row times in 4,102.

3 Hold between the domains in shift
===================================

The shift constraints check no hold between core_clk and apb_pclk, because
the tester pulses one domain's clock at a time in capture (Specification,
section 13.2). To show what a tester that captures with both clocks would
meet, rev A's final database of this run was timed in shift mode with a copy
of the shift constraints from which the three hold waivers between the
domains were removed, one corner a session, with the extracted parasitics:

.. table:: Hold between the domains without the waivers, rev A

   ======================  ==========  ===========  =============================================
   Paths                   Corner      Worst        Failing endpoints and worst path
   ======================  ==========  ===========  =============================================
   apb_pclk to core_clk    SS          -93.2 ps     184 of 189, u_regs.link.link_up_reg to
                                                    link_sync.stage1; copy -79.1 ps
   apb_pclk to core_clk    FF          -63.4 ps     188 of 189; copy -56.4 ps
                                                    (holding[164] to shadow[164])
   core_clk to apb_pclk    SS          +140.3 ps    0 of 443
   core_clk to apb_pclk    FF          +76.5 ps     0 of 443
   ======================  ==========  ===========  =============================================

The APB domain's registers are clocked 115 ps (SS) and 68 ps (FF) before the
core's (mean arrivals of 194.2 against 309.2 ps and 108.8 against 177.0 ps
in the clock report of this run), and the copy path is one NOR2 after the
holding register. A capture with both clocks would therefore need about 190
hold cells in every revision. One clock per capture cycle needs none, and
it is the scheme that the documents now give.

4 Not done
==========

Rev B1's steps did not run (SIGNOFF_B1 left at 0). ``signoff run --release``
was not run, since the throughput goals are open and a release run admits
no open item.
