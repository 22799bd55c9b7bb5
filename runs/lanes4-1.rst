.. ==============================================================
.. lanes4-1.rst : LANES = 4 strip boundary and sink stall mends
.. ==============================================================

==========================================================
Run lanes4-1: LANES = 4 strip boundary and sink stall mends
==========================================================

Directed runs at the ports found two faults that only LANES = 4 elaborates.
Run lanes4-1 is the lane check (tests/lanes/run.sh) before and after the
mends of commit acc84d0, and the comparison of the LANES = 2 netlists that
shows the laid-out revisions unchanged.

1 Causes and mends
==================

Strip boundary. In the front end's one-slot branch, s_axis_tready rose only
from the next state of a real row, which begins in the cycle that loads the
last virtual slot. The next strip's first beat therefore reached the gearbox
one slot after the virtual rows, and every strip boundary took 6 W / 4 + 2
cycles instead of 6 W / 4 + 1 (Specification, section 6.2). The front end now
raises s_axis_tready in the cycle before the last virtual slot loads, when
another strip follows and the pipeline advances. At LANES = 2 the beat's
second slot hides the cycle, and that branch is unchanged.

Sink stalls. The output buffer stopped the pipeline only when it held three
beats. At LANES = 4 every advancing cycle completes a beat, so one or two
beats left by a short stall never drained while the pipeline ran, and every
later beat of the strip left one or two cycles late. At LANES = 4 the output
unit now stops the pipeline in the next cycle for every buffered beat that no
gap already on its way drains. This hold is taken from the buffer count in
the same cycle, so a path runs from m_axis_tready to the front end's
registers. LANES = 2 keeps its registered hold at three beats.

2 Lane check
============

The lane check gained a three-strip frame at full rate (the narrow case,
W = 32), which checks every strip boundary against 6 W / LANES + 4 / LANES
cycles, and sink stalls of one, two and eight cycles after output row 2 and
of one cycle after every second output row (the workload case). In a stall
run every beat accepted after the sink's last stall cycle must leave exactly
L cycles after acceptance, and no beat later than L plus the stall cycles from
2L cycles before its acceptance until it leaves (Interface, section 5).

.. table:: Lane check at LANES = 4, before and after the mends

   ===================================  ==========================  ===========
   Run                                  Before (commit 09b905d)     After
   ===================================  ==========================  ===========
   workload, no stall                   pass                        pass
   strips, W = 32                       fail, 50 cycles for 49      pass
   one-cycle stall after row 2          fail, latency 40 for 39     pass
   two-cycle stall after row 2          fail, latency 41 for 39     pass
   eight-cycle stall after row 2        pass                        pass
   one-cycle stall every second row     fail, bound missed          pass
   ===================================  ==========================  ===========

Every run passes at LANES = 2 before and after. The whole check, twelve runs,
takes 25 s on four threads.

3 LANES = 2 netlists
====================

Both mends sit in generate branches that LANES = 2 does not elaborate. The
block was synthesized with flow/yosys/synth.tcl from the RTL before and after
the mends, and from rev B1's patched copy of each. The netlists are
byte-identical:

.. table:: LANES = 2 netlists before and after commit acc84d0

   ============================  ==================================================================
   Netlist                       SHA-256 of 1_synth.v, before and after
   ============================  ==================================================================
   rev A (rev B and rev C        6d36a5d811d555f7a65a6f62d3c6089e97bb250f06f53fab8f8a88417eeb5c99
   are ECOs on its database)
   rev B1 reference              a06fbc3d582de0a057638cd8247b7b4797a2ca577a46abcda9eb48c238b50493
   ============================  ==================================================================

The flow is repeatable at a fixed thread count, so rev A's database and the
ECO databases built on it do not change. The make signoff of run final-10
rebuilt them from the mended RTL.

4 Not checked
=============

The LANES = 4 hold path from m_axis_tready has not been timed, since no
LANES = 4 layout exists. The stall runs cover stalls that start right after
an output row, as the write DMA stalls, and not stalls inside a row.
