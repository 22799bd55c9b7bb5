.. ==============================================================
.. revb1-1.rst : rev B1 patch on rev B's database, routing trials
.. ==============================================================

===========================================================
Runs revb1-1a to revb1-1f: the coring patch and its routing
===========================================================

Rev B1's patch (eco/revb1_patch.tcl) reads rev B's routed database with its
extracted parasitics at both corners and the functional constraints at
1.000 ns, and applies the edit list of run revb1-0. These runs were made in
the development build on commits 6faf9a6, 374326b and e229a1a, eight threads (six for run revb1-1f), while
other runs shared the machine. None of them produced a routed database that
is clean, so rev B1 is not signed off (section 5).

1 Patch up to placement
=======================

The patch creates the 1,249 copied cells and the 123 new registers (scan
flops of their own domain), rewires the data inputs of the 49 changed
registers, and removes the cells left without a load behind them. New cells
start at the mean place of the cells they connect and are legalized into
free sites with every base cell locked. The legalizer moved them at most
9.9 um from those places, and no base cell moved.

Each new register then joins the nearest leaf net of its clock group (the
holding gate, the shadow gate, the tone pipeline gate or the ungated
apb_pclk tree), takes scan_en from the nearest leaf of the scan enable tree,
and goes into the chain of its own clock that has a flop nearest to it, just
ahead of that flop's successor. No clock buffer or gate was added, moved or
resized. 1,811 nets had pins added or removed.

.. table:: Timing of rev B and of the placed patch at 1.000 ns

   ===========================  ======================  ==============================
   Figure                       Rev B, extracted        Patch placed, global routes
   ===========================  ======================  ==============================
   setup WNS at SS              +5.5 ps                 +66.9 ps
   hold WNS at FF               +7.6 ps                 -23.4 ps (TNS -255.0 ps)
   limit stage setup slack      +138.2 ps               +240.4 ps
   standard cells               69,056                  70,122
   ===========================  ======================  ==============================

The limit stage (E1) keeps its margin with the coring select: the placed
estimate reads +240.4 ps over its 36 registers. Hold at FF fails on short
paths into new registers, so a hold round must follow the patch.

2 Routing the changed nets
==========================

A detailed route of a routed block does not keep the other nets as they are.
In run revb1-1a, 150 nets of the detail unit had their wires removed from
rev B's database and detailed_route ran on the whole block:

.. table:: Routing 150 nets on rev B's database, run revb1-1a

   =====================  ===============================  ===============================
   Figure                 Plain detailed route             Every other net held
   =====================  ===============================  ===============================
   time, eight threads    1,605 s                          157 s
   peak memory            27.6 GB                          8.0 GB
   other nets changed     54, clock trunks among them      0 of 70,293
   router markers         0                                0
   =====================  ===============================  ===============================

Holding a net means copying its wire shapes as special wiring, which global
and detailed routing leave alone, and clearing its guides. The router clears
the wires of special nets when it writes back, so each held wire is copied
into a scratch block first and copied back at the end, entry for entry. The
router also crashed writing pin access back while the access points of rev
B's route were still stored, so those are cleared and found afresh. This is
eco/incremental.tcl.

3 Routing the patch
===================

On the patch, 1,811 changed nets were routed with every other wire held
(run revb1-1b). The router's markers fell from 3,208 after the first
iteration to 213 after the sixth, where they stayed: held wires of the
detail column pass over new cells and block their pins. Three ways of
freeing the blocking nets were tried:

* Freeing every net whose M1 or M2 wire crossed a new cell, widened by one
  track (run revb1-1c), gave 4,368 markers after the first iteration and
  about three minutes an iteration. It was stopped after the fourth
  iteration at 939 markers.
* Freeing the held nets named in the markers and routing again in the same
  session (run revb1-1d) stopped on DRT-0218 (guide not connected to the
  design) for the freed nets, among them two clock leaves of the curve
  builder. The global router, run a second time in one session, gave the
  freed nets guides that miss their pins, also with the guides cleared
  first.
* Freeing the 242 nets named in run revb1-1b's markers ahead of a single
  route (run revb1-1e, ECO_FREE_NETS) was ended by the machine's
  out-of-memory killer during the first iteration (1,378 markers at 70%),
  while a make signoff in another build shared the machine. It gave no
  result. Run again (run revb1-1f, commit e229a1a's scripts, six threads),
  the route went from 3,185 markers after the first iteration to 203 after
  the fourth, 5 after the eighth and 1 by the 26th, where it stayed. Freeing
  the blocking nets ahead of the one global route of a session works, and
  the last marker needs one more pass.

4 What follows
==============

The routing of a patch needs the nets to free before its one global route.
The patch can find them by a first route in one session and route again in a
second, which reads the first's markers (run revb1-1f), and repeat while a
marker is left. Rev B1's hold round
(eco/revb1_round_1.tcl) is written and has not run, since it starts from the
patch's routed database.

5 Not done
==========

Rev B1 has no routed database. Its sign-off run, the ECO check, the scan
shift simulation on its netlist, its target check and its hand-off views
have not run. Its design, bench, coverage and mutant checks ran on the
patched copy (``signoff run signoff/tamworth_dde_revb1.toml --only
design,bench`` and ``--only coverage,mutants``): 16 of 16 bench items,
1,920.1 Mpixel/s at the bench's period and 42 cycles of latency, coverage
passed, and 30 of 30 and 20 of 20 drawn mutants caught.
