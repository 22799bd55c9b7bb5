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

   =======  ==========  ==========  ===================  ============  ========
   Session  Nets freed  Iterations  Markers             Nets named    Time
   =======  ==========  ==========  ===================  ============  ========
   1        0           8           4                    4             691 s
   2        4           64          1 after the 2nd,     --            running
                                    1 to 8 up to the
                                    49th
   =======  ==========  ==========  ===================  ============  ========

Session 2 ran its iterations after the 17th slowly (four minutes or more
each) while it kept between one and eight markers. That is why a later
session of mk/rev_b1.mk now stops after its 32nd iteration.

3 Not done
==========

Round 1 has no routed database yet, so its extracted timing, its counts in
scripts/check_eco.tcl, the final views, rev B1's sign-off and its hand-off
have not run.
