=====================================================================
Run revb1-4: rev B1's first whole chain, and what its sign-off found
=====================================================================

Run revb1-4 took rev B1 from the patch of run revb1-2 through round 1, a
new round 2, the final views and the whole sign-off, in the development
build, with the scripts of commit 11eac91 (the patch's database of run
revb1-2 was kept, its scripts having changed only in procedures that the
patch does not call). Routing sessions ran at six threads. It is the first
run of rev B1 to reach ``signoff run``, and the sign-off failed: the patch's
logic and its routing have faults that the project's own checks had not
seen. Those faults are fixed in the scripts of commits ffc7bed and 86b732d,
and the chain is being run again.

1 Round 1, third routing session
================================

The second session of run revb1-3 had left one marker, a spacing error on M3
between the changed net ``_46846_`` and a VSS via landing, and named no held
net. A session whose markers name no held net now frees the held nets with
a wire shape within 0.3 um of such a marker (eco/incremental.tcl): 28 nets
here, with the 4 of the first session.

.. table:: Third routing session of round 1, run revb1-4

   ==========  ==========  ==================  =======  ========  ===========
   Nets freed  Iterations  Markers by the end  Markers  Time      Peak memory
   ==========  ==========  ==================  =======  ========  ===========
   32          15 of 32    706, 293, ... 1, 0  0        1,707 s   10.2 GB
   ==========  ==========  ==================  =======  ========  ===========

Round 1 then closed with 69 nets rerouted (38 with changed pins, 32 freed,
one of them routed as before) and none other. Extracted, setup at SS was
+37.7 ps and hold at FF -7.9 ps, on one endpoint: the scan input of
``u_boxsum2.a_p1[14]_reg``, reached from the new register
``u_regs.copy.shadow[200]_reg`` with no logic between. Round 1 had put its
hold cells in on global-route estimates, which route the clock nets afresh,
so their skew differs from the routed tree's. Round 1 changed 54 instances
(9 resized, 29 Vt swapped, 3 moved, 13 added, 3 removed) of 2,104 allowed.

2 Round 2
=========

eco/revb1_round_2.tcl repairs on round 1's extracted parasitics: each scan
hop that misses hold at FF takes a hold cell in front of its scan input
alone (insert_buffer -load_pins), the smallest of the ladder that reaches
10 ps at FF with setup met, and any other failing hold endpoint stops the
round. Here one HB2xp67 went in (10.9 ps at FF with its nets unrouted),
two nets were routed again in one session of 281 s with no marker, and the
round closed at +37.7 ps setup at SS and +1.3 ps hold at FF, extracted.

3 Checks of the final database
==============================

The project's checks passed on the final database: scripts/check_eco.tcl
counted 1,720 of 2,072 instances changed or added over the patch and both
rounds (1,372 and 306 in the patch with no base cell moved, 54 in round 1,
1 in round 2; 1,944 nets rerouted), macros, pins, clock connections and
supply wiring as at the start; eco/revb1_cones.py --check found all 12,386
endpoints equal to the reference's on random patterns; the scan shift
simulation passed through all 16 chains; the target check and the SLVT
share (76 cells, 0.11%) passed; the hand-off's model comparison gave 1,856
figures within 2.0 ps.

``signoff run signoff/tamworth_dde_revb1.toml`` gave
``SIGNOFF FAIL tamworth_dde_revb1 (not signed off): 19 passed; failed:
gatesim, equiv, rtl, routing, power, ir, drc, lvs, parasitics, electrical,
record``. Setup +37.7 ps and hold +1.3 ps (slack), 2,000 Mpixel/s and 42
cycles (goals) passed. The failures have four causes:

* Wrong logic (equiv, rtl, gatesim): 17 registers' next states differ from
  the reference netlist, three read-data bits of the register file and
  lane 0's limit stage, and the gate-level bench reads 0x00000fb5 from
  CORING for 0x00000fff. The cone copy had mapped reference nets onto
  existing nets of equal random signature. Three of its 378 such mappings
  differ under other pattern sets, and others differ only on rare inputs,
  such as a compare of greater against greater-or-equal, where both words
  are equal. The random-pattern cone check uses the same kind of patterns
  and so passed; it is no proof. The patch now maps a net onto an existing
  one only where both have the same structure over the same registers,
  ports and macro pins (commit ffc7bed): 376 nets, each also equal under
  five further pattern sets, and 1,306 cells copied instead of 1,249.
* Opens (routing, lvs, parasitics): the clock leaf nets that gained new
  registers kept their old wires, so 17 clock nets did not reach their new
  sinks. Those leaf nets now count as changed and are routed again.
* Rule violations and shorts (routing, lvs, drc): 677 violations of the
  router's rules (corner spacing, end-of-line, spacing, minimum width) and
  73 shorts, between held wires and the new wires or the new cells' pins.
  The router applies neither corner spacing nor end-of-line rules against
  held wires, which it sees as special wiring, and reports no conflict
  between a held wire and a new cell, both fixed to it. Each session now
  runs the router's checker over the 40 um tiles that its routed nets
  reach, once the held wires are back, and the held nets in its markers are
  freed for the next session (commit 86b732d). On one tile of this
  database the checker took 35 s and found 342 markers.
* Port buffers (electrical): seven copied cells loaded input ports
  directly. A port now maps onto its port buffer's output.

The power and IR checks did not run: rev B1's power workload named the
bench run as rev B's configuration does, but rev B1's bench runs carry the
cases' folder, so the workload is now ``test=workload,cases=``. The record
check needs a row of runs/signoff.csv, written by a run with --record once
rev B1 passes.
