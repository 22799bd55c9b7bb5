.. ==============================================================
.. final-8.rst : make signoff of the three revisions, release 1.1
.. ==============================================================

==========================================================================
Runs final-8, full-8, revb-2 and revc-2: make signoff of three revisions
==========================================================================

Run final-8 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit 385cb4d, with an empty build folder and eight threads, on a machine of
15 cores and 47 GB. It rebuilt rev A from synthesis to GDS, ran rev A's whole
sign-off (run full-8) and every own script, then rev B's round, sign-off (run
revb-2) and ECO check, then rev C's survey (run revc-0), round (run revc-1),
sign-off (run revc-2) and ECO check, and the hand-off views of the three
revisions. It took 109 minutes (6,531 s) and ended::

   SIGNOFF PASS tamworth_dde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tamworth_dde_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tamworth_dde_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: every step passed

It recorded runs/signoff.csv, which gained the rows of tamworth_dde_revc and
kept those of rev A and rev B within the record check's 2%. ``signoff run
--release`` on the three configurations followed in the same build
(section 4).

.. table:: Stage times of run final-8 (eight threads)

   ======================  ========  ============
   Stage                   Time      Peak memory
   ======================  ========  ============
   synthesis               25 s      0.4 GB
   floorplan and grid      5 s       0.5 GB
   global placement, scan  178 s     1.2 GB
   placement and repair    18 s      0.9 GB
   clock tree and repair   98 s      1.6 GB
   routing                 1,163 s   25.6 GB
   repair on extraction    38 s      3.2 GB
   final views and GDS     28 s      1.4 GB
   rev B round and views   61 s      2.4 GB
   rev C round             1,212 s   26.1 GB
   rev C views             28 s      1.4 GB
   ======================  ========  ============

1 Rev A and rev B
=================

Rev A's final DEF is the same file as that of run final-7, byte for byte, and
rev A's and rev B's sign-off figures equal those of runs full-7 and revb-1:
setup +47.1 ps and +5.5 ps at SS, hold +7.6 ps at FF, 2.30% and 2.40% of IR
drop on VDD. Rev B's round changed nothing, and its ECO check read 0 of 2,072
instances. The own scripts passed as in run final-7: the clock report (core_clk
port registers 29.6 ps from the mean, SRAM clock pins 30.6 ps), the
four-state run, the lane check, the scan shift simulation through the 16 chains
of the final netlist, the target check and the SLVT share (48 cells).

The sign-off now gives each clock's port-register skew per mode and corner.
In func at SS it reads 29.1 ps for core_clk, as in release 1.0; its port_skew
figure (30.2 ps) is the worst over both modes, and lies in shift mode, where
the limit is 500 ps.

2 Rev C
=======

Rev C's round is recorded in revc-1.rst. Its sign-off passed every check, with
the frozen check against rev B's DEF (ports, logic, pins, pin order, outline,
clock tree, and layers V7 to M9) reading cells_resized 95, cells_removed 6,
cells_moved 8 and cells_added 0. The figures of run revc-2 are given below.

.. table:: Rev C sign-off figures, run revc-2

   =====================================  =========================================
   Figure                                 Value
   =====================================  =========================================
   setup WNS at SS, func / shift          +38.0 ps / +570.2 ps
   setup WNS at FF, func / shift          +225.7 ps / +765.3 ps
   hold WNS at SS, func / shift           +27.8 ps / +27.8 ps
   hold WNS at FF, func / shift           +6.5 ps / +6.5 ps
   port-register skew, core_clk, func     29.1 ps at SS (limit 45.5 ps)
   clock-pin slew at TT                   40.5 ps (limit 60 ps)
   power on the workload at 909.1 ps      165.9 mW, 127.1 mW of it in the SRAMs
   static IR drop, VDD / VSS              2.63% / 2.59% (limit 3%)
   throughput, latency                    2,200.0 Mpixel/s, 42 cycles
   SLVT cells                             103 of 69,050 (0.15%)
   DRC, LVS, router markers               0 (stock-block rules aside), clean, 0
   =====================================  =========================================

scripts/check_eco.tcl read 101 of the 2,072 allowed instances changed or added
by round 1 (50 resized, 45 Vt swapped, 8 moved, 0 added, 6 removed), the
same in total, and the 22 macros, 526 pin shapes, 10,978 clock connections
and drivers and 81,561 supply wire and via shapes as in rev B.

3 Hand-off
==========

``make handoff`` built the 26 views of each revision. The model comparison
passed on every port at SS and FF in both modes for the three revisions,
worst differences as given below, and its own test failed on the arc moved
5 ps for each of them.

.. table:: Worst difference of the models against the block's STA, run final-8

   ==============  =======  =======  ==================================
   Interface       Rev A    Rev B    Rev C, worst port
   ==============  =======  =======  ==================================
   input stream    -0.78    -0.78    -0.79, s_axis_tready at FF
   output stream   -1.09    -1.09    -1.00, m_axis_tdata[7]
   APB, irq        -1.07    -1.07    -1.13, apb_prdata[24] at SS
   scan            -1.17    -1.17    -1.28, scan_out[15] at FF
   resets          +0.00    +0.00    +0.00, apb_presetn hold in shift
   ==============  =======  =======  ==================================

Differences are in ps, model less block, the worst over func and shift at SS
and FF. Each revision had 1,856 figures within the 2 ps bound and 12
explained, all on the reset ports (runs/handoff-2.rst, section 3). Rev A's and
rev B's figures equal those of run handoff-2.

The IR reports read 2.30% and 2.26% for rev A, 2.40% and 2.36% for rev B,
and 2.63% and 2.59% for rev C, each from its own sign-off result.

4 Release runs
==============

``signoff run --release`` ran on each configuration in the build of run
final-8, five threads each and all three at once, with the results written
apart (build/signoff/release_a, release_b and release_c). They took about 19
minutes together and ended::

   SIGNOFF PASS tamworth_dde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tamworth_dde_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tamworth_dde_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

These are runs release-a2, release-b2 and release-c of the run table. The
record check passed on each against runs/signoff.csv as run final-8 wrote it.
