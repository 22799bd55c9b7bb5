.. ==============================================================
.. design_review.rst : review findings and their fixes
.. ==============================================================

==============================
TAMWORTH-DDE Design Review
==============================

1 Scope
=======

The block plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan and requirements added the cases S1 to S5, the
specification work added the cases P1 to P6, and a reading of rev A's first
clean sign-off runs added the cases C1 to C6. The reviews of release 1.0 and
release 1.1 added the cases H1 to H5, and the review of the rev B1 change
added the cases E1 to E4. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Test names
are the bench runs (``+test=NAME``), the model tests, the project's own
scripts and the runs of the run table.

2 First review
==============

The first review found these faults.

.. table:: First review findings

   ====  ========  ================================================  ============================================  ============================
   ID    Severity  Failing case                                      Fix                                           Covered by
   ====  ========  ================================================  ============================================  ============================
   R1    high      Last strip of a frame at W = 256: the skid        The pipeline freezes only inside a starved    run streams (source waits
                   buffer is empty and s_axis_tready is 0 for the    row or on a full output skid, and otherwise   for the last output TLAST),
                   curve build, so an enable taken from skid         advances with empty slots (Specification,     watchdog
                   occupancy freezes 42 cycles of work and the       section 6.1).
                   frame never ends.
   R2    high      A write DMA that waits for m_axis_tvalid before   Freeze only when an output beat is pending    run stalls (sink waits for
                   raising m_axis_tready: a registered ready of 0    that cannot be absorbed.                      TVALID)
                   freezes the pipeline before the first beat
                   forms.
   R3    high      A write held until a frame start hangs the APB    Four-phase copy into a holding register       run midframe; apb_pready
                   bus, and a frame can start on half-new values.    taken between frames; APB never waits         assertion in every run
                                                                     (Specification, section 8).
   R4    medium    Flat base of 5000 in lane 0 on consecutive        Updates in flight to one histogram word are   run histogram (flat field,
                   cycles: each read returns the count before the    forwarded.                                    single-bin runs)
                   last write, so counts are lost.
   R5    medium    Alternating visible and thermal frames share one  Stream bit in TUSER bit 1, a bank per         run streams
                   curve and come out nearly black or white.         stream, each curve copy holds both streams'
                                                                     curves.
   R6    high      Power-up with the skid empty: every clock gate    Gates held open while their domain's reset    four-state Icarus check; run
                   is closed and the synchronous reset never         is asserted; the minimum reset length counts  core_reset
                   reaches the counters, so m_axis_tvalid leaves     the gate.
                   reset unknown.
   R7    high      Toggles at 1 after three frames: an APB reset     Level handshake for the copy, reset states    runs core_reset, apb_reset,
                   returns the request toggle to 0 and the core      crossed both ways, toggles re-referenced      both_resets
                   takes it as a request; a core reset raises a      when the sender leaves reset, no APB wait on
                   false interrupt.                                  the core.
   R8    medium    PLATEAU 0 clips every bin to 0, the normalizing   PLATEAU 0 means no clipping, an empty total   run histogram (PLATEAU 0 and
                   divide divides by 0 and the next frame is black.  gives the identity curve.                     1)
   R9    high      A placed worst path of 1.094 ns passes a 5% gate  RTL gate at WNS -50 ps or better against      runs place-1 (-21.3 ps) and
                   on 1.0416 ns, leaving rev B 94 ps to recover by   1.000 ns at SS with scan, gates, OCV and      place-2 (+99.5 ps); 0
                   sizing within 3% of instances.                    uncertainty.                                  endpoints under 41.6 ps at
                                                                                                                   freeze (run final-4)
   R10   medium    LANES = 1 by cell count gives a latency of 46     LANES is 2 or 4.                              run workload; tests/lanes
                   cycles.                                                                                         (42 and 39 cycles)
   R11   medium    The coefficient column between 11 macros a row    The unit spreads along the central band; its  floorplan area report and
                   is at most 42 um wide, a local density near 80%.  column is sized at no more than 60% density.  density map of run place-2
                                                                                                                   (45.0%)
   ====  ========  ================================================  ============================================  ============================

3 Second review
===============

The second reading found these cases, each of which held for the plan.

.. table:: Second review findings

   ====  ========  ================================================  ============================================  ============================
   ID    Severity  Failing case                                      Fix                                           Covered by
   ====  ========  ================================================  ============================================  ============================
   S1    high      With s_axis_tvalid held at 1, beats queue in the  s_axis_tready is raised only in a cycle       runs workload and stalls
                   input skid and enter the gearbox two cycles       after which the beat enters the gearbox, so   (source holding tvalid,
                   apart, so beat 0 has L = 42 and beat 2 L = 44,    every beat has the same latency               latency on every beat)
                   and the write DMA's delay line mislabels beats.   (Specification, section 7).
   S2    high      Rev A frozen at 1.0416 ns with hundreds of paths  Before rev A's netlist is frozen, a trial     run trial-4: rev A's routed
                   between 0 and 41.6 ps of slack, more than 3% of   ECO on its routed database must close 1.000   database meets 1.000 ns with
                   instances can repair at 1.000 ns.                 ns within 3% of instances and the SLVT cap    no change (+4.5 ps, +6.1 ps)
                                                                     (Specification, section 11).
   S3    medium    Settings written after frame N's interrupt,       After the curve build s_axis_tready stays 0   run midframe (writes between
                   before the DMAs start, miss frame N+1 because     until s_axis_tvalid is seen, and the copy is  frames)
                   the copy was taken at the end of frame N.         taken then.
   S4    high      Two stream errors two core cycles apart flip the  Events are held pending in the core and sent  run errors (stray beats in
                   toggle twice between pclk edges and are lost.     only after the APB side returned the          successive slots)
                                                                     previous level; later events merge.
   S5    medium    After a core-only reset mid-frame the read DMA    The engine accepts and discards beats, with   run core_reset
                   offers beats of row 40; no rule says whether the  STREAM_ERROR, until a beat with TUSER bit 0.
                   engine waits, restarts or discards.
   ====  ========  ================================================  ============================================  ============================

4 Specification work
====================

Working the plan into the specification showed these faults.

.. table:: Findings of the specification work

   ====  ========  ================================================  ============================================  ============================
   ID    Severity  Failing case                                      Fix                                           Covered by
   ====  ========  ================================================  ============================================  ============================
   P1    high      Virtual row H+2 enters history row H-4, which is  The first box sum reads the centre pixel      runs narrow and workload
                   also the centre row of output row H-4 in the      with the other history reads and carries it
                   same cycle, so one read port serves two           down the pipeline; one read serves both.
                   addresses.
   P2    high      W = 32: a history slot counter that advances on   The history counters advance on real rows     run narrow (three strips)
                   virtual rows too lets a new strip's row 0         only, so a new strip overwrites the oldest
                   overwrite row H-1 before the last output row      row.
                   reads it.
   P3    low       The plan adds 4 window-wait cycles to stage       Unit latencies include their waits; L is 3 +  run workload (latency 42)
                   counts that already contain them.                 1 + 10 + 11 + 9 + 6 + 2 = 42.
   P4    medium    A long sink stall holds the last pixels of a      The next frame starts only after the frame's  run stalls
                   frame in the tone pipeline while the next         last output beat has left.
                   frame's copy loads new gain and limit values.
   P5    medium    The curve builder writes the single-port curve    The RAM output holds its last read, and the   runs stalls and streams
                   RAM while frozen tail slots still need their      build starts after the last slot's read.
                   lookup.
   P6    low       The kit's SRAM timing views are typical only.     10% derate on the macros; SRAM timing         sign-off configuration
                                                                     figures are marked as estimates.
   ====  ========  ================================================  ============================================  ============================

5 Closure review
================

Reading the constraints, records and layout of rev A's first clean sign-off
run (final-4 and full-5) found these faults. Each was fixed at its cause
before the closing run.

.. table:: Closure review findings

   ====  ========  ================================================  ============================================  ============================
   ID    Severity  Failing case                                      Fix                                           Covered by
   ====  ========  ================================================  ============================================  ============================
   C1    high      scan_en is held constant in both modes, so a      Shift mode keeps scan_mode at 1 and times     shift-mode slack of runs
                   scan-enable net that misses a 100 MHz shift       scan_en as a core_clk input with the shift    full-6 and full-7 (scan_en
                   cycle or races an SE pin on hold at FF passes     budget, which also times capture at 100 MHz   paths quoted in final-6.rst
                   every check. Its repair-built chain took 1.3 to   (Specification, section 11). Placement        and final-7.rst)
                   1.7 ns.                                           builds scan_en as a tree of at most 40 loads
                                                                     a leaf from its north pin (section 13.2).
   C2    high      The clock-pin slew rose from 51 to 58 to 63 ps    The clock stage sizes leaves to 42 ps at the  sign-off clocks and
                   over three runs: one BUFx12 leaf of the shadow    slow corner on estimates, splits a leaf of    scripts/clock_report.tcl,
                   banks' clock gate read 62.9 ps at TT against 60   clock pins at BUFx16f, and does so before     runs full-6 (34.5 ps) and
                   ps, while its estimate was 43.5 ps.               the port-register balancing; routing sizes    full-7
                                                                     again on its global routes (section 13.1).
   C3    high      An 82-load net repaired with a 15% margin on      The kit's wire RC per layer lies above        compare_rc.py tables and
                   global-route parasitics read 350 ps against 320   extraction, so it stays. Nets of more than    widest-net slews in
                   ps once extracted.                                40 loads become buffer trees before routing,  final-6.rst; run repair-2
                                                                     and a repair stage on extracted parasitics    routes the stage's changes
                                                                     reroutes from the guides with every signal    past DRT-1231
                                                                     wire destroyed, which avoids DRT-1231.
   C4    medium    The flow's final report read -1.1 ps hold at the  The flow times one mode and corner a          final-6.rst table of session
                   slow corner where the sign-off read +7.0 ps, so   session and reads the constraints after the   setups; flow and sign-off
                   closure decisions rested on other figures.        parasitics, since the port reference          equal in runs full-6 and
                                                                     register is picked on the loaded arrivals.    full-7
   C5    medium    Hold was +6.1 ps at FF and the trial at 1.000 ns  Rev A's margin is kept: the fixes above give  rev_b_reports of runs
                   only +4.5 ps, so rev B's room was thin.           no setup or hold away at 1.000 ns, and the    final-6 and final-7; rev B
                                                                     trial is repeated on the closed database.     sign-off (revb-1)
   C6    medium    Mutant draws other than the default left 1 to 4   The APB monitor checks the read data held     mutant counts per draw
                   survivors of 30 and of 20.                        outside reads, and run counters covers long   (Verification, section 4)
                                                                     counters, 64 strips, 4096 rows, 1,030 frames
                                                                     and a thermal EPSILON of 0x2B; 13 survivors
                                                                     stay listed with their reasons.
   ====  ========  ================================================  ============================================  ============================

6 Release review
================

A rebuild of release 1.0 from a clean checkout on another machine gave the
released figures exactly. The review of its hand-off views and ECO scripts found
the faults H1 to H4, and the review of release 1.1 found H5.

.. table:: Release review findings

   ====  ========  ================================================  ============================================  ============================
   ID    Severity  Failing case                                      Fix                                           Covered by
   ====  ========  ================================================  ============================================  ============================
   H1    high      The timing models carry only the latest clock to  Each corner and mode has a max view, the      run handoff-2: every port at
                   output, so the earliest is up to 83.7 ps later    writer's model, and a min view whose clocked  SS and FF in both modes
                   than the block's own (m_axis_tvalid at SS: model  and input-to-output tables hold the block's   within 1.2 ps of the block's
                   486.8 ps, STA 409.8 ps). A chip register fed      earliest arrivals, made in the same           STA; the comparison's test
                   over a short path passes hold on the model and    one-corner session. Every port is compared    fails on an arc moved 5 ps
                   fails on the netlist with SPEF.                   with the block's STA on every hand-off, with
                                                                     a 2 ps bound.
   H2    medium    The hand-off IR report reads 12.40% and 12.43%    The hand-off IR report is the revision's      run handoff-2: rev A 2.30%
                   against the 3% limit, at the timer's default      sign-off result, at the workload's power and  and 2.26%, rev B 2.40% and
                   activity (300.5 mW) and the platform's            the configuration's feed points, and fails    2.36%; the report refused
                   resistances, while the sign-off reads 2.30% and   when that result is missing or is another     another configuration's,
                   2.26% at the workload's 145.3 mW.                 configuration's, database's or period's. The  database's and period's
                                                                     flow's own map leaves the hand-off.           results
   H3    medium    Rev B's round re-times the whole block for every  The rounds share eco/queries.tcl and          runs revc-0 and revc-1; the
                   Vt swap and leaves flops and hold cells alone,    eco/rounds.tcl. Setup is repaired by the      ECO check's per-round limit
                   so it cannot serve the hundred failing endpoints  resizer on global-route estimates (Vt swaps,  seen to fail
                   at 1.1 GHz, and it has never changed an           sizing of cells and registers, buffer
                   instance.                                         removal) in under a minute, hold cells are
                                                                     traded on pin queries, and a round stops
                                                                     before routing on any hold or slew miss.
                                                                     scripts/check_eco.tcl counts each round by
                                                                     kind against 3% of its start.
   H4    medium    The SRAM clock branch is balanced at SS alone:    Rev C's round gives back the hold cells'      runs revc-0 and revc-1;
                   at FF the histogram macro's wclk arrives 60.7 ps  delay down to 10 ps of hold slack at FF. A    README and Integration
                   after its launching register, and hold repair     later rebuild balances the SRAM branch at     Notes, section 7.3
                   put three HB4xp67 cells (329 ps at SS) into the   both corners; the weakness of rev A's tree
                   write data, which fails setup by 85.4 ps at       is stated for integration.
                   909.1 ps.
   H5    medium    Every round routes every signal net again. Rev    A patch or round routes again only the nets   run revb1-1a: 150 nets
                   C's round changed 101 instances and then          whose pins changed, and holds every other     routed, no other net
                   rerouted every signal net but the clock's         routed net as fixed special wiring during     changed; run revb1-2: rev
                   (69,542 nets in run revc-1, 50,112 in the         the route (eco/incremental.tcl). A held net   B1's patch: 0 router marker
                   sign-off's nets_rerouted figure), so every metal  in a router marker, or whose pin finds no     with 1,809 changed and 104
                   mask and the parasitics of every net change for   access point (DRT-1231), is freed ahead of    freed nets and no other
                   101 cells. The worst hold endpoint at FF moved    the next routing session and named in the     net rerouted
                   from +7.6 to +6.5 ps, although the round never    report with its reason. Rev C stays as
                   touched its cells.                                released. The router does not apply every     run revb1-4: the sign-off
                                                                     rule against held wires, so each session      found 677 violations, 73
                                                                     also runs the router's checker on the tiles   shorts and 17 opens; the
                                                                     that its nets reach and frees the held nets   checker after each session
                                                                     in its markers.                               is not yet proved
   ====  ========  ================================================  ============================================  ============================

7 Rev B1 review
===============

Rev B1 adds detail coring to rev B by a functional ECO (Specification,
sections 4.5, 6.5, 8 and 11). The change was reviewed once before its design
work by one reader who had only the requirements and the description of the
change, working cases in ordinary operation, at limits and mode changes, and
against the budgets. The review found these faults, and the specification
carries each fix.

.. table:: Rev B1 review findings

   ====  ========  ================================================  ============================================  ============================
   ID    Severity  Failing case                                      Fix                                           Covered by
   ====  ========  ================================================  ============================================  ============================
   E1    high      The limit stage (gained_stage4 to                 c, -c, c + lim and -(c + lim) are formed a    model test CoringTest;
                   limited_stage5) is about 15 levels. Coring in     stage early and registered per slot beside    limit stage +240.4 ps placed
                   series (negate c, compare dg with c and -c,       limit_stage4. The stage forms dg - c and      (run revb1-1b), +134.2 ps
                   select dg - c or dg + c) ahead of the limit       dg + c in parallel with four compares and     routed (run revb1-2)
                   compare adds about 9 levels, so the stage needs   selects one of five values (Specification,
                   about 1,060 ps at 44 ps a level at SS against     section 6.5).
                   about 820 ps of logic time at 1.000 ns. SLVT
                   swaps give back 15 to 20%, and no stage may be
                   added.
   E2    high      Holding and shadow are one 194-bit vector {bank   Both CORING fields are appended above bit     cone list of run revb1-0: no
                   1, bank 0}. Widening each bank from 97 to 109     193 (bits 217:194), so every existing copy    copy register among those
                   bits moves bank 1's EPSILON bit 0 from            register keeps its name and next state. Only  changed
                   holding[97] to holding[109], so all 97 holding    cells left without a load are removed
                   and 97 shadow registers of bank 1 change next     (Specification, sections 8 and 11).
                   state, with every load behind them. That is
                   about 1,100 instances before any coring logic,
                   and over the 2,072 allowed with the coring
                   cones.
   E3    medium    Rev B's worst endpoint (+5.5 ps, the lane 0       Base-cell placement is not frozen in rev      scripts/check_eco.tcl counts
                   histogram write) lies in the tone column, where   B1's sign-off configuration. The ECO check    per round, failing the patch
                   the coring cells land. A timing round after the   counts moved base cells, and the patch        on any moved base cell
                   patch resizes and moves cells (rev C's round      itself must move none (Specification,
                   moved 8 resized cells), which a frozen-placement  section 11).
                   check fails unless each is listed, and they are
                   known only after the round.
   E4    medium    The per-slot thresholds must follow the slot's    Every new register joins the clock net of     run streams (coring_streams
                   stream, as limit_stage4 does. On the shadow gate  the group that the RTL puts it in at its      with a stalled sink);
                   they load only at a copy and keep one stream's    nearest leaf, the thresholds that of the      equivalence with the
                   value for a whole frame, so a thermal frame at    tone pipeline gate (Specification, section    reference netlist
                   CORING 8 after a visible frame at CORING 0 is     11). The ECO check counts the clock pins of
                   cored with 0. On the ungated clock they load      added registers apart from the frozen tree.
                   during stalls, and equivalence, which takes
                   clock gates as enables, fails.
   ====  ========  ================================================  ============================================  ============================
