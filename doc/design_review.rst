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
reading of the plan and requirements added the cases S1 to S5, and the
specification work added the cases P1 to P6. Each row gives the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Test names are the bench runs (``+test=NAME``) and the project's
own scripts.

2 First review
==============

.. table:: First review findings

   ====  ========  ====================================================  =================================================  ==============================
   ID    Severity  Failing case                                          Fix                                                Covered by
   ====  ========  ====================================================  =================================================  ==============================
   R1    high      Last strip of a frame at W = 256: the skid buffer     The pipeline freezes only inside a starved row     run streams (source waits for
                   is empty and s_axis_tready is 0 for the curve build,  or on a full output skid, and otherwise         t  he last output TLAST), with
                   so an enable taken from skid occupancy freezes 42     advances with empty slots (Specification,       w  atchdog
                   cycles of work and the frame never ends.              section 6.1).
   R2    high      A write DMA that waits for m_axis_tvalid before       Freeze only when an output beat is pending      r  un stalls (sink waits for
                   raising m_axis_tready: a registered ready of 0        that cannot be absorbed.                        T  VALID)
                   freezes the pipeline before the first beat forms.
   R3    high      A write held until a frame start hangs the APB bus,   Four-phase copy into a holding register taken   r  un midframe; apb_pready
                   and a frame can start on half-new values.             between frames; APB never waits                    assertion in every run
                                                                         (Specification, section 8).
   R4    medium    Flat base of 5000 in lane 0 on consecutive cycles:    Updates in flight to one histogram word are     r  un histogram (flat field,
                   each read returns the count before the last write,    forwarded.                                         single-bin runs)
                   so counts are lost.
   R5    medium    Alternating visible and thermal frames share one      Stream bit in TUSER bit 1, a bank per stream,   r  un streams
                   curve and come out nearly black or white.             each curve copy holds both streams' curves.
   R6    high      Power-up with the skid empty: every clock gate is     Gates held open while their domain's reset is   f  our-state Icarus check;
                   closed and the synchronous reset never reaches the    asserted; the minimum reset length counts the   r  un core_reset
                   counters, so m_axis_tvalid leaves reset unknown.      gate.
   R7    high      Toggles at 1 after three frames: an APB reset         Level handshake for the copy, reset states      r  uns core_reset, apb_reset,
                   returns the request toggle to 0 and the core takes    crossed both ways, toggles re-referenced when   b  oth_resets
                   it as a request; a core reset raises a false          the sender leaves reset, no APB wait on the
                   interrupt.                                            core.
   R8    medium    PLATEAU 0 clips every bin to 0, the normalizing       PLATEAU 0 means no clipping, an empty total     r  un histogram (PLATEAU 0 and
                   divide divides by 0 and the next frame is black.      gives the identity curve.                          1)
   R9    high      A placed worst path of 1.094 ns passes a 5% gate on   RTL gate at WNS -50 ps or better against        p  laced timing report at
                   1.0416 ns, leaving rev B 94 ps to recover by sizing   1.000 ns at SS with scan, gates, OCV and        1  .000 ns (Runs record)
                   within 3% of instances.                               uncertainty.
   R10   medium    LANES = 1 by cell count gives a latency of 46         LANES is 2 or 4.                                   run workload (latency figure)
                   cycles.
   R11   medium    The coefficient column between 11 macros a row is     The unit spreads along the central band; its    p  lacement density map and
                   at most 42 um wide, a local density near 80%.         column is sized at no more than 60% density.    f  loorplan area report
   ====  ========  ====================================================  =================================================  ==============================

3 Second review
===============

.. table:: Second review findings

   ====  ========  ======================================================  =================================================  ==============================
   ID    Severity  Failing case                                            Fix                                                Covered by
   ====  ========  ======================================================  =================================================  ==============================
   S1    high      With s_axis_tvalid held at 1, beats queue in the        s_axis_tready is raised only in a cycle after   r  un stalls (source holding
                   input skid and enter the gearbox two cycles apart,      which the beat enters the gearbox, so every     t  valid, latency assertion)
                   so beat 0 has L = 42 and beat 2 L = 44, and the         beat has the same latency (Specification,
                   write DMA's delay line mislabels beats.                 section 7).
   S2    high      Rev A frozen at 1.0416 ns with hundreds of paths        Before rev A's netlist is frozen, a trial ECO   t  rial ECO run before freeze
                   between 0 and 41.6 ps of slack, more than 3% of         on its routed database must close 1.000 ns      (  not built yet)
                   instances can repair at 1.000 ns.                       within 3% of instances and the SLVT cap.
   S3    medium    Settings written after frame N's interrupt, before   A  fter the curve build s_axis_tready stays 0     ru  n midframe (writes between
                   the DMAs start, miss frame N+1 because the copy was     until s_axis_tvalid is seen, and the copy is    f  rames)
                   taken at the end of frame N.                            taken then.
   S4    high      Two stream errors two core cycles apart flip the        Events are held pending in the core and sent    r  un errors (two errors two
                   toggle twice between pclk edges and are lost.           only after the APB side returned the previous   c  ycles apart)
                                                                           level; later events merge.
   S5    medium    After a core-only reset mid-frame the read DMA          The engine accepts and discards beats, with     r  un core_reset
                   offers beats of row 40; no rule says whether the        STREAM_ERROR, until a beat with TUSER bit 0.
                   engine waits, restarts or discards.
   ====  ========  ======================================================  =================================================  ==============================

4 Specification work
====================

.. table:: Findings of the specification work

   ====  ========  ====================================================  =================================================  ==============================
   ID    Severity  Failing case                                          Fix                                                Covered by
   ====  ========  ====================================================  =================================================  ==============================
   P1    high      Virtual row H+2 enters history row H-4, which is      The first box sum reads the centre pixel with   r  un narrow, run workload
                   also the centre row of output row H-4 in the same     the other history reads and carries it down
                   cycle, so one read port serves two addresses.         the pipeline; one read serves both.
   P2    high      W = 32: a history slot counter that advances on       The history counters advance on real rows       r  un narrow (three strips)
                   virtual rows too lets a new strip's row 0 overwrite   only, so a new strip overwrites the oldest row.
                   row H-1 before the last output row reads it.
   P3    low       The plan adds 4 window-wait cycles to stage counts    Unit latencies include their waits; L is        r  un workload (latency 42)
                   that already contain them.                            3 + 1 + 10 + 11 + 9 + 6 + 2 = 42.
   P4    medium    A long sink stall holds the last pixels of a frame    The next frame's copy waits until the           r  un stalls
                   in the tone pipeline while the next frame's copy      pipeline has drained.
                   loads new gain and limit values.
   P5    medium    The curve builder writes the single-port curve RAM    The RAM output holds its last read, and the     r  un stalls, run streams
                   while frozen tail slots still need their lookup.      build starts after the last slot's read.
   P6    low       The kit's SRAM timing views are typical only.         10% derate on the macros; SRAM timing figures      sign-off configuration
                                                                         are marked as estimates.
   ====  ========  ====================================================  =================================================  ==============================
