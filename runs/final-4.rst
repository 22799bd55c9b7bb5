.. ==============================================================
.. final-4.rst : make signoff from a clean checkout
.. ==============================================================

=================================================================
Runs final-4, full-5 and trial-4: make signoff from a checkout
=================================================================

Run final-4 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit ef02005, with an empty build folder, eight threads and nothing else
running. It rebuilt everything from synthesis to GDS, ran the whole sign-off
(run full-5) and every own script, and took 43 minutes. A first attempt on
commit 3da9f0c was stopped at routing: its port-register step alternated
between raising late leaves and delaying early ones, and left the port
registers 56 ps late at placement estimates.

.. table:: Stage times of run final-4 (eight threads)

   ======================  ========  ============
   Stage                   Time      Peak memory
   ======================  ========  ============
   synthesis               29 s      0.4 GB
   floorplan and grid      6 s       0.5 GB
   global placement, scan  228 s     1.2 GB
   placement and repair    20 s      0.8 GB
   clock tree and repair   108 s     1.5 GB
   routing                 1,369 s   25.4 GB
   final views and GDS     29 s      1.4 GB
   ======================  ========  ============

1 Flow figures
==============

The clock step raised 20 leaves of the free register tree and put one buffer
ahead of one leaf. Global routing ended with no overflow (454,321 um), and
detailed routing with no marker.

.. table:: Run final-4, extracted parasitics

   ===================================  ===================
   Figure                               Value
   ===================================  ===================
   setup WNS at 1.0416 ns, slow corner  +42.2 ps
   hold WNS, slow and fast corner       +25.5 ps, +7.3 ps
   endpoints under 41.6 ps of setup     0
   setup WNS at 1.000 ns, slow corner   +4.5 ps
   standard cells                       68,598
   cell area                            9,876.7 um2
   SLVT cells                           30 (0.04%)
   utilization, cells and macros        56.2%
   ===================================  ===================

.. table:: Clock arrivals of run final-4, mode func (scripts/clock_report.tcl)

   ==========  ======  ==============  =====================  ===================
   Clock       Corner  Mean insertion  Port registers         SRAM clock pins
   ==========  ======  ==============  =====================  ===================
   core_clk    slow    313.5 ps        290.2 to 337.1 ps      310.2 to 335.7 ps
   core_clk    fast    179.1 ps        162.2 to 206.2 ps      179.6 to 203.2 ps
   apb_pclk    slow    193.9 ps        183.5 to 194.4 ps      --
   apb_pclk    fast    108.6 ps        102.5 to 110.5 ps      --
   ==========  ======  ==============  =====================  ===================

The port registers lie within 27.2 ps of their clock's mean and the SRAM
clock pins within 24.1 ps, in both modes at both corners, so the own clock
check passed (limits 30 ps and 50 ps). The four-state run, the lane check,
the scan shift through all 16 chains of the final netlist (9,172 scan flops,
839 shifts), the target check and the final check (30 SLVT cells of 68,598)
passed too.

2 Run full-5
============

The sign-off run inside ``make signoff`` ended::

   SIGNOFF FAIL tamworth_dde (not signed off): 25 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock had nothing to compare in the clone, which stands outside the project
folder, and record wrote the figures to runs/signoff.csv. IR drop passed at
2.52% on VDD and 2.78% on VSS, port-register skew at 25.1 ps, and setup and
hold at +46.1 ps and +6.1 ps. Two checks failed.

* clocks: ``slew/func/TT: 62.876 ps (at most 60),
  u_regs.copy.shadow[180]_reg/CLK; 9 of 9198 pins over``. The leaf buffer
  of the shadow banks' clock gate, a BUFx12, drives 16 register clock pins.
* electrical: ``slew/func/FF: 27 pins over; worst u_boxsum1.g5103/A1 0.3501
  ns (at most 0.32)``, 29 pins at SS. All are loads of one 82-pin net driven
  by a BUFx6f from the placement repair, which met the limit with the 15%
  margin on global-route parasitics and missed it once extracted.

Both misses show only on extracted parasitics. Run final-5 tried to repair
them on the routed database and stopped in detailed routing (final-5.rst).

3 Run trial-4: the same database at 1.000 ns
============================================

``signoff run --only slack,clocks`` with CORE_PERIOD_PS=1000 timed the
database of run final-4 at the rev B period with no change. Setup passed at
+4.5 ps and hold at +6.1 ps in both modes at every corner, and the port
registers stayed within the 50 ps allowed there. Clocks failed only on the
clock-pin slew above, which does not depend on the period. This is the trial
before freeze that the Specification, section 11, asks for, and it closes
timing with 0 of the 2,058 instances (3%) that an ECO may change.
