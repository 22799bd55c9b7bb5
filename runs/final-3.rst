.. ==============================================================
.. final-3.rst : ties, macro straps and port-register leaves
.. ==============================================================

==============================================================
Runs final-3, full-4 and trial-3: ties, straps and port leaves
==============================================================

Run final-3 answers the three misses of run full-3 (final-2.rst). Run full-4
is the whole sign-off run on its database, and run trial-3 times the same
database at the rev B period.

1 Changes
=========

* Tie cells: repair_tie_fanout puts a tie cell beside each load at
  placement, 191 TIELOx1 and 711 TIEHIx1 cells in place of the ten that
  synthesis left.
* Macro straps: the M5 straps over each macro stand 1.08 um apart instead of
  2.16 um.
* Port-register leaves: after the tree is built, a leaf whose port registers
  reach their clock more than 20 ps after the mean of all registers, at
  placement estimates, is fed from one level further up the tree, as often
  as it stays late. The step raised 25 leaves of the free register tree.

2 Run final-3
=============

The flow's routed figures with extracted parasitics, core_clk at 1,041.6 ps,
are given below.

.. table:: Run final-3

   ===============================  ===================
   Figure                           Value
   ===============================  ===================
   setup WNS, slow corner           +45.5 ps
   hold WNS, slow corner            +23.5 ps
   hold WNS, fast corner            +1.1 ps
   TNS                              0
   endpoints under 41.6 ps setup    0
   global route                     0 overflow, 454,502 um
   router markers                   0
   standard cells                   68,617
   cell area                        9,874.1 um2
   SLVT cells                       32
   ===============================  ===================

The late end of the port registers came in, but the project's own clock
check, whose limit of 30 ps is stricter than sign-off's 52 ps, stopped the
final reports on the early end::

   FAIL  port           core_clk port registers 282.0 to 334.7 ps, 30.6 ps from the mean (limit 30)

The register at 282.0 ps is u_tone.lanes[0].histogram.bin_stage2[0], the
last flop of scan chain 12, which drives scan_out[12] and hangs on the tree
of the tone pipeline's clock gate.

3 Run full-4
============

Run full-4 is the whole sign-off run on the database of run final-3. Its
verdict was::

   SIGNOFF FAIL tamworth_dde (not signed off): 27 passed; failed: ir, electrical

* ir passed on both rails, ``drop/VDD: 2.5206 % (at most 3), 17.6 mV at
  clkbuf_sram_5`` and ``drop/VSS: 2.7781 %, 19.4 mV at
  u_boxsum1.history[0].ram.macro``, and failed only because the pending rows
  for it matched nothing. The same held for the port-buffer row under
  electrical.
* clocks passed: ``port_skew/func/SS/core_clk: 0.028959 ns (at most
  0.05208)``. The clock-pin slew at the typical corner is 58.2 ps against a
  limit of 60 ps, up from 53.9 ps in run full-3, since the raised leaves
  load the buffers above them.
* electrical: ``slew/func/FF: 37 pins over; worst u_boxsum1.g4532/A2 0.3399
  ns (at most 0.32)``, and 24 pins at SS (0.3269 ns). All of them are loads
  of one 77-pin net driven by a BUFx10 from the placement repair. The net met
  the limit on global-route parasitics and missed it once extracted.

4 Run trial-3: rev A's database at 1.000 ns
===========================================

``signoff run --only slack,clocks`` with CORE_PERIOD_PS=1000 timed the
routed database of run final-3 at the rev B period, in both modes at every
corner. Both checks passed with no change to the database, so the trial ECO
that the Specification, section 11, asks for before freeze closes with 0 of
the 3% of instances.

.. table:: Run trial-3, core_clk at 1.000 ns

   ======  ======  ===========  ==========  =================================================
   Mode    Corner  Setup        Hold        Worst setup path
   ======  ======  ===========  ==========  =================================================
   func    SS      +3.9 ps      +24.5 ps    histogram count_stage3 to the counts macro's
                                            write data
   func    TT      +196.0 ps    +19.6 ps    m_axis_tready to the output buffer
   func    FF      +276.7 ps    +1.1 ps     s_axis_tvalid to the front end's stream register
   shift   SS      +587.1 ps    +24.5 ps
   ======  ======  ===========  ==========  =================================================

Port-register skew at 1.000 ns stays within the 50 ps that sign-off allows
there.

5 What followed
===============

Two changes went into run final-4, made by ``make signoff`` from a clean
checkout (final-4.rst). A leaf whose port registers come more than 20 ps
before the mean gets one tree buffer ahead of it, and the electrical repair
aims 15% inside the slew and load limits at placement and at global route.
The pending rows that matched nothing were removed.
