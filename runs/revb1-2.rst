=====================================================
Run revb1-2: rev B1's patch routed in three sessions
=====================================================

Run revb1-2 is eco/revb1_patch.tcl on rev B's routed database in the
development build, with the scripts of commit fbd015e, six threads, on a
15-core machine shared with a ``make signoff`` of a clean checkout. Each
routing session repeats the whole patch (edits, placement, clock and scan)
and routes the changed nets once, with every other signal wire held. A
session that leaves router markers names the held nets in them, and the next
session frees those ahead of its one global route (mk/rev_b1.mk).

1 Sessions
==========

The first session stops after eight iterations, where the markers of run
revb1-1b had settled. The table gives each session of the run.

.. table:: Routing sessions of the patch, run revb1-2

   =======  ==========  ==========  =======  =============  ========  ===========
   Session  Nets freed  Iterations  Markers  Nets named     Time      Peak memory
   =======  ==========  ==========  =======  =============  ========  ===========
   1        0           8           199      103            1,614 s   12.6 GB
   2        103         64          1        1 (_17754_)    2,068 s   17.0 GB
   3        104         64          0        --             1,971 s   16.7 GB
   =======  ==========  ==========  =======  =============  ========  ===========

The last marker of session 2 was a short on M2 between the held net
``_17754_`` and the new net ``revb1_net_1053``, at (138.685, 99.198), the
same place as the last marker of run revb1-1f::

   violation type: Short
       srcs: net:_17754_ net:revb1_net_1053
       bbox = (138.6850, 99.1980) - (138.7310, 99.2160) on Layer M2

Session 3 was first ended by the out-of-memory killer at 1,589 s, while the
clean checkout's rev A and rev B sign-off runs shared the machine. It was run
again alone with the same settings, by hand in place of make, and gave the
figures above. Its report stopped after the database and parasitics were
written, in the list of changed instances, which read the old master of each
added cell. That report code is fixed in eco/rounds.tcl (commit 2244eb7),
and the figures below that the report lacks were read from the database.

2 Result
========

The patch routes clean, and only the nets whose pins changed, with the nets
that blocked them, have new wires.

.. table:: Patch of run revb1-2

   ==========================================  ====================================
   Figure                                      Value
   ==========================================  ====================================
   router markers                              0
   nets rerouted, pins changed                 1,809
   nets rerouted, freed (held wire in marker)  104
   nets rerouted, others                       0
   cells added, u_regs / u_tone                378 / 994 (1,372, 123 registers)
   cells removed, left without a load          306
   standard cells                              70,122
   cell area                                   10,046.9 um2
   ==========================================  ====================================

The 123 new registers joined these clock groups and scan chains.

.. table:: New registers by clock group and chain, run revb1-2

   ===============================  =========  ======================
   Clock group                      Registers  Chains
   ===============================  =========  ======================
   apb_pclk (bank CORING fields)    24         15
   holding gate (bits 217:194)      24         15
   shadow gate (bits 217:194)       24         9, 11, 12, 13
   tone pipeline gate (thresholds)  51         9, 11, 12, 13
   ===============================  =========  ======================

``signoff run signoff/tamworth_dde_revb1.toml --only frozen`` on this
database, with its final views written by eco/finish.tcl in a scratch
folder, failed the clock tree on the new sinks
(``fail clock_tree: 123 changes: u_regs.bank0.coring[0]_reg (added), ...``)
and passed ports, pins, pin order, outline and V7 to M9. With the 123 new
registers under ``except`` it passed (10 of 10 items).

3 Timing after the patch
========================

Extracted, the patch misses both setup and hold, by causes that the placed
estimates of run revb1-1b did not show.

.. table:: Timing of the patch, extracted, run revb1-2

   ===============================  ============  ===================  ==============
   Figure                           Rev B         Patch placed (est.)  Patch routed
   ===============================  ============  ===================  ==============
   setup WNS / TNS, SS              +5.5 / 0 ps   +66.9 / 0 ps         -47.1 / -154.9 ps
   hold WNS / TNS, FF               +7.6 / 0 ps   -23.4 / -255.0 ps    -16.4 / -96.7 ps
   limit stage (36 registers), SS   +138.2 ps     +240.4 ps            +134.2 ps
   ===============================  ============  ===================  ==============

The limit stage keeps its slack, so the restructured coring select (E1)
costs it 4.0 ps. The setup misses are five new threshold registers,
``u_tone.saturate_low_stage4[13..17]``, whose cone was copied with the
reference netlist's sizes. The slot's stream select drives 16 loads from the
flop and then 24 from an INVx1::

   u_tone.stream[3]_reg/QN (SDFHx1)   fanout 16   slew 190.0   148.1 ps
   place2679/Y (BUFx3)                fanout 13   slew  92.7    62.8 ps
   u_tone.g8693/Y (INVx1)             fanout 24   slew 166.3   138.8 ps
   ... 11 patch cells of the c + lim adder ...
   u_tone.saturate_low_stage4[16]_reg/D          1291.9 ps   slack -47.1 ps

Rev B's worst endpoint, the lane 0 histogram write data, reads -3.4 ps
through three HB4 hold cells. The hold misses are eight SI pins of base
flops in u_coef and u_boxsum2 (-16.4 ps to -7.9 ps), each now shifted from
a new register put into its chain just ahead of it.

4 What follows
==============

Round 1 (eco/revb1_round_1.tcl) takes the three causes: the histogram's hold
cells give back delay down to 10 ps of hold slack as in rev C, the resizer
sizes and swaps Vt on the setup misses and puts hold cells on the scan hops,
from global-route estimates, and only the nets whose pins changed or moved
are routed again, in sessions as above. The global router of the installed
OpenROAD routes no net that has wires (``Routed nets: 0`` on rev B's and on
the patch's database), so the round moves every signal wire into a scratch
block for its estimates and puts back the wires of the nets it did not
change.
