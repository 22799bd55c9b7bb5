==============================================
Run revb1-3: rev B1's round 1 after the patch
==============================================

Run revb1-3 is eco/revb1_round_1.tcl on the patch's routed database of run
revb1-2, in the development build, with the scripts of commit 68136f5, six
threads, on the shared machine. Each routing session was started by hand
with the settings that mk/rev_b1.mk gives it, because make would have
rebuilt the patch first (its scripts changed after run revb1-2).

1 Causes and repairs
====================

The round takes the three causes that run revb1-2 found, each at its
source:

* The lane 0 histogram write data (-3.4 ps) passes three HB4xp67 hold cells
  from rev A's hold repair. They give back their delay down to 10 ps of hold
  slack at FF, as in rev C: all three became HB1xp67.
* The bank write merge of the CORING fields adds loads to the register
  file's decode net ``_46858_``, which reaches 47 loads from the OR4x1
  ``u_regs.g861`` at 431 ps of slew at SS (limit 320 ps). The driver takes the
  smallest larger size of its own cell that clears the net: OR4x2.
* The new threshold registers miss setup through the unsized stream select,
  and the scan hops from new registers into base flops miss hold. The resizer
  sizes and swaps Vt (no buffering, no pin swaps or cloning) and then puts hold
  cells in, on global-route estimates.

The global router of the installed OpenROAD routes no net that has wires
(``Routed nets: 0`` on a routed database), so the round moves every signal
wire into a scratch block before its estimates, and puts back the wires of
every net whose pins did not change or move.

.. table:: Timing of round 1 before routing, run revb1-3

   ===========================  ===============  ===============
   Step                         Setup WNS, SS    Hold WNS, FF
   ===========================  ===============  ===============
   start, extracted             -47.1 ps         -16.4 ps
   global-route estimates       -61.0 ps         -10.8 ps
   after setup repair           +21.7 ps         -10.8 ps
   after hold repair            +21.7 ps         +5.3 ps
   ===========================  ===============  ===============

The setup repair found 89 endpoints under its 20 ps margin, resized 37
cells (5 up, 32 Vt swaps; SLVT cells from 48 to 76) and removed 3 buffers.
The hold repair put in 13 hold buffers on 14 endpoints. No slew or load
violator was left, and 38 nets had changed pins after legalization.

Two earlier starts of the round stopped before routing. The first left 47
slew violators, all on ``_46858_``, which the resizer's timing repair does not
see, and so the driver sizing was added. In the second, the driver was swapped
after the global-route estimates, and repair_timing stopped on EST-0104
(inconsistent parasitics state), so the sizing now comes first, on the
extracted parasitics, where the net reads 431 ps.

2 Routing sessions
==================

.. table:: Routing sessions of round 1, run revb1-3

   =======  ==========  ==========  =======  ==========  ========  ===========
   Session  Nets freed  Iterations  Markers  Nets named  Time      Peak memory
   =======  ==========  ==========  =======  ==========  ========  ===========
   1        0           8           4        4           691 s     11.9 GB
   2        4           64          1        0           3,728 s   12.0 GB
   =======  ==========  ==========  =======  ==========  ========  ===========

The second session reached one marker by its second iteration and then kept
one to eight markers to the end. Its iterations after the 17th took four
minutes or more each, so a later session of mk/rev_b1.mk now stops after its
32nd iteration. The marker left is a spacing error between a changed net and
the supply::

   violation type: Metal Spacing
       srcs: net:_46846_ net:VSS
       bbox = (115.9050, 109.6030) - (115.9200, 109.6370) on Layer M3

``_46846_`` is an input of ``u_regs.g861``, the decode driver that the round
sized from OR4x1 to OR4x2, so its pins moved. No held net is in the marker,
so the sessions stop: freeing held nets by name cannot clear it. Run
revb1-1b had a marker of the same kind at the same place (``_46851_`` against
VSS on M3 at x = 115.905), which went once neighbouring nets were freed. The
next step is to free the held nets whose wires pass within a few tracks of a
marker that names only changed nets and the supply.

3 Not done
==========

Round 1 has no routed database, so its extracted timing, its counts in
scripts/check_eco.tcl, the final views, rev B1's sign-off and its hand-off
have not run.
