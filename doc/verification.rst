.. ==============================================================
.. verification.rst : verification plan of tamworth_dde
.. ==============================================================

==============================
TAMWORTH-DDE Verification Plan
==============================

1 Design
========

TAMWORTH-DDE is verified against a bit-exact reference model of the function
given in the TAMWORTH-DDE Specification, sections 3 and 4. One self-checking
testbench drives the block through its ports alone. It compares every output
beat with the model's and checks the port rules of the TAMWORTH-DDE Interface.
Short scripts of the project cover what the testbench cannot see: unknown
values after reset, the second supported lane count, and the floorplan and
scan targets of the placed database. Every other check (netlist simulation,
coverage, mutants, equivalence, crossings, timing, layout, IR drop, DRC and
LVS) is made by the installed sign-off command and is not repeated here.
Rev B1 is verified with patched copies of the model, cases and testbench
(section 6).

2 Reference model and cases
===========================

The model is written from the specification in integer arithmetic and follows
sections 4.1 to 4.7 step by step: mirroring, both box sums, the normalized
divide, the base, the tone lookup, detail and output, the histogram and the
curve build. It keeps each stream's curve from one frame to the next, as the
engine does. Its self-checks compare it with cases worked by hand (an edge
sum, a flat field, one gain coefficient, a plateau clip and the identity
curve), and one of them must see the difference that a wrong mirror rule makes.

The case generator builds its scenes from fixed seeds, also in integer
arithmetic, runs them through the model and writes the input beats, the frame
settings and the expected output beats as hex files for the testbench. The
cases and their settings are listed in the TAMWORTH-DDE Test Cases, sections 1
and 2. The commands below are run from the repository root.

.. table:: Model commands

   ======================================  ==================================================
   Command                                 Result
   ======================================  ==================================================
   python3 model/test_model.py             model self-checks
   python3 model/gen_cases.py              rewrites every case folder under tests/cases
   python3 model/gen_cases.py --check      fails when a committed case file differs from a
                                           fresh generation
   ======================================  ==================================================

3 Testbench
===========

The testbench holds a stream source, a stream sink, an AXI4-Stream check on
the output port, an APB master with a bus monitor, and a scoreboard. The source
offers beats at full rate or in random bursts with gaps. The sink is always
ready, ready in random bursts, waits for TVALID before it raises TREADY, holds
TREADY at 0, or mixes these patterns and changes between them at row ends. The
checks below apply in every run.

.. table:: Checks in every run

   ======================  ========================================================================
   Check                   Rule
   ======================  ========================================================================
   output beats            every beat, with TLAST and TUSER, equals the model's next beat
   latency                 no beat leaves earlier than L after its partner input beat (the same
                           columns six rows below), and every beat with no stall in the 16 cycles
                           before that input beat or since leaves exactly L cycles after it
                           (Specification, section 6.4)
   output port rules       TVALID never drops and the beat never changes while TREADY is 0
   ready between frames    s_axis_tready stays 0 between frames while no beat is offered
   core reset              s_axis_tready and m_axis_tvalid are 0 from the second core_clk edge of
                           a core reset
   APB                     apb_pready is 1 in every access phase, apb_prdata keeps the data of the
                           last read outside the access phase of a read (0 after an APB reset), a
                           transfer during an APB reset completes with PSLVERR, and irq is 0
                           during an APB reset
   registers               every read is compared with a model of the register map, and every
                           write's PSLVERR with the legality rules (Interface, section 2)
   reset length            every reset is released at its minimum length (Interface, section 3)
   watchdog                a run fails after 20,000 core cycles with no transfer on any port
   ======================  ========================================================================

The runs are named by ``+test=NAME``. Each uses one or two of the generated
cases, and the last column names the review findings of the TAMWORTH-DDE
Design Review that it covers.

.. table:: Testbench runs

   ==================  ===========  ==============================================================  ============
   Run                 Cases        Stimulus and the checks it adds                                 Findings
   ==================  ===========  ==============================================================  ============
   workload            workload     full source and ready sink, each frame's settings written       R10, P1, P3
                                    during the previous frame, one beat every two cycles at both
                                    ports, L on every beat, the throughput and latency figures,
                                    FRAME_DONE and FRAME_COUNT
   stalls, seed 1      workload,    random source with a sink that waits for TVALID, then sink      R2, S1, P4,
                       narrow       patterns that change at row ends, L on every stall-free         P5
                                    stretch, at least one such stretch
   streams             streams      visible and thermal frames in turn, each sent after the         R1, R5, S3,
                                    previous frame's last output, random pacing in the second       P5
                                    half, the last frame programmed 1,500 cycles after the
                                    previous one ended
   narrow              narrow       three 32-wide strips a frame, noise in input bits 15:14,        P1, P2
                                    random pacing after the first frame
   histogram           flat,        flat field, long runs in one bin, PLATEAU 0, 1 and 0, each      R4, R8
                       plateau      checked through the next frame's curve
   registers           extremes     reset values, write patterns, legal and illegal geometry,       Interface,
                                    byte strobes, read-only and unmapped addresses, CTRL.ENABLE     section 2
                                    at 0 and cleared within a frame, write-one-to-clear and
                                    interrupt enables, frames at setting extremes
   midframe            midframe     the running stream's bank rewritten after the copy, the         R3, S3
                                    running frame using none of the new values and the next frame
                                    of that stream all of them
   errors              streams      wrong row TLAST, wrong frame TLAST, TUSER inside a frame and    S4
                                    stray beats outside a frame, with STREAM_ERROR and FRAME_DONE
   core_reset          reset        core reset mid-frame with the sink held, a core reset in        R6, R7, S5
                                    every core_clk cycle across a register copy, a core reset
                                    mid-frame followed by the rest of the frame as stray beats,
                                    an access in the first cycle after each release
   apb_reset           reset        APB reset mid-frame under random APB traffic, during a          R3, R7
                                    register copy and in every core_clk cycle across one, the
                                    copy after the reset giving the reset values
   both_resets,        reset        six resets of both domains from random states with traffic,     R6, R7
   seed 1                           a sweep across the register copy, then correct frames
   counters            counters     a 4096-row strip (STRIP_HEIGHT 0) with EPSILON 0x0000A7, a      --
                                    thermal frame with EPSILON 0x00002B, 64 strips (STRIP_COUNT 0)
                                    whose bins 60 and 101 hold 346,688 and 346,816 pixels against
                                    PLATEAU 200,000, then a frame clipped at PLATEAU 3 sent again
                                    until FRAME_COUNT reads 1,030
   ==================  ===========  ==============================================================  ============

The copy-handshake sweeps of runs core_reset and both_resets do not reach the
cycles after the frame start offer in the released testbench (section 7).
The apb_pready check of every run also covers R3. The workload run prints
``FIGURE mpix_s``, the sustained rate of its two frames sent back to back from
the first beat of frame 0 to the first beat of frame 1, and ``FIGURE
latency_cycles``. The workload's frames of two 256 x 128 strips put a strip
boundary and a frame boundary inside that span and keep the case at 32,768
beats, half of the testbench's store, and their six virtual rows take 4.5% of
a strip's time. The sign-off configuration holds the figures to at least
1,920 Mpixel/s and at most 44 cycles. The run also fails unless the rows of a strip
move exactly 2 pixels a cycle. The testbench runs at the rev A period of
1.0416 ns unless ``+period_ns`` is given.

4 Mutants
=========

The sign-off command's mutant check draws 30 mutants from the whole RTL and
20 from its control logic, and the runs of section 3 must catch at least 85%
and 70% of those that it does not prove equivalent. Each seed gives another
draw. The default draw and the draws of seeds 1 to 5 were run before and after
the read-data check of the APB monitor and the counters run were added, with
the counts below.

.. table:: Mutants caught per draw

   =======  ==========  ==========  ==========  ===========  ==========  ==========
   Draw     Run before  Caught      Caught      Run after    Caught      Caught
                        of 30       of 20                    of 30       of 20
   =======  ==========  ==========  ==========  ===========  ==========  ==========
   default  mut_seed0   30          20          mut_seed0b   30          20
   1        mut_seed1   30          17          mut_seed1b   30          18
   2        mut_seed2   26          18          mut_seed2b   28          18
   3        mut_seed3   30          17          mut_seed3b   30          19
   4        mut_seed4   29          17          mut_seed4b   30          17
   5        mut_seed5   27          19          mut_seed5b   28          19
   =======  ==========  ==========  ==========  ===========  ==========  ==========

The new checks catch seven mutants. The read-data check catches a register
file that loads apb_prdata on writes too (draw 3). The counters run catches
strip counter bit 5 stuck at 0 (draw 1), the plateau compare of the odd bins
with bit 18 of the count stuck at 0 and a flipped bit in the curve builder's
reciprocal product (draw 2), bit 11 of the row increment stuck at 0 (draw 3),
bit 10 of the FRAME_COUNT increment stuck at 0 (draw 4) and bit 11 of the
thermal 49 EPSILON stuck at 0 in 2401 EPSILON (draw 5).

The survivors left after the new checks are listed below. No check written
from the specification can see any of them, for the reasons given, but the
command did not prove them equivalent within its time limit.

.. table:: Survivors after the counters run

   =====  ======  ====================================================  ======
   Draw   Mutant  Change                                                Reason
   =====  ======  ====================================================  ======
   1      98      curve builder sets busy on a frame end outside IDLE   A
   1      101     coefficient-history row 6 read with every leave read  B
   2      2       coefficient-history leave reads for slots that do     B
                  not sum
   2      29      front-end stream register follows TUSER bit 1 in      C
                  every idle cycle
   2      93      coefficient unit's tag delay line without its reset   D
   2      96      histogram read during the load after a core reset     E
   3      107     coefficient-history row 6 read with every enter read  B
   4      92      front-end coefficient-history pointer without its     F
                  reset
   4      94      front-end row bit 0 cleared when the last strip ends  C
   4      102     coefficient-history row 4 read with every enter read  B
   5      16      copy request raised without waiting for the APB side  G
   5      19      core reset taken from the port as in scan_mode        H
   5      108     front-end row bit 8 inverted at every virtual row     C
                  end
   =====  ======  ====================================================  ======

The reasons are these.

A. A frame ends only while the curve builder is idle. The front end starts a
   frame only when tone_busy is 0, which holds only in IDLE, and the builder
   leaves IDLE only on that frame's end.

B. A slot reads every history word that it uses in its own advancing cycle,
   and the word is taken at the next advancing edge, so an extra read only
   replaces read data that no slot takes. A slot that does not sum writes no
   column sum, and no valid output window reads its columns. The command sets
   such reads aside for kit RAMs when its analysis finishes, which it did not
   for these mutants.

C. In the idle and copy states and during virtual rows no row is loaded, so
   every enable in the slot tags is 0 and no later unit uses the slot's stream
   bit or history selects. The stream register is loaded on every move from
   IDLE to COPY, and the row counter is set to 0 when the copy completes,
   before the first row is loaded.

D. The line carries the first box sum's tags. Their control bits are cleared
   by that unit's reset, and their centre pixels are used only in valid slots.
   The line's clock gate is open during a core reset, so the minimum reset of
   40 cycles fills all 11 stages with cleared control bits.

E. The load after a core reset writes the identity curve whatever it reads,
   and the running sum is cleared before the next build.

F. The pointer selects coefficient-history rows only relative to itself, and
   every row that a strip reads was written by the same strip. Any start value
   from 0 to 6 gives the same beats. Value 7 would break it, but no run can
   set a register inside the design.

G. The front end can ask for a copy while the APB side is not listening only
   in the few pclk cycles after an APB reset in which CTRL.ENABLE has been
   written again. The mutant then takes the copy about three pclk cycles
   earlier. Both copies take the banks as they stand, and the specification
   does not fix the moment of the copy within the handshake. The mutant's one
   other effect, a second load of the shadow banks from the unchanged holding
   register just after a copy, changes nothing.

H. Every run holds scan_mode at 0, as functional operation requires
   (Interface, section 1).

5 Own scripts
=============

The scripts below are the project's own checks. Those marked CI run on every
landing through ``make ci``, after the sign-off command's lock, design, bench,
coverage and mutants groups. Those marked signoff run in ``make signoff``,
after the whole sign-off run on the routed block, which also runs the CI
scripts again and the scan shift simulation on the final netlist.

.. table:: Own scripts

   ===============================  ========  ====================================================  ===============
   Script                           Run by    Checks                                                Findings
   ===============================  ========  ====================================================  ===============
   tests/xcheck/run.sh              CI        four-state Icarus run: both resets start unknown,     R6
                                              are held together for their minimum length and
                                              released, and no control output (s_axis_tready,
                                              m_axis_tvalid, tlast, tuser, apb_pready,
                                              apb_pslverr, irq) is unknown in the next 800
                                              core_clk cycles or during one APB read
   tests/lanes/run.sh               CI        Verilator builds at LANES = 2 and 4, six runs each:   R10
                                              the workload case with a full source and a ready
                                              sink (output beats against the model, L of the
                                              lane count on every beat, virtual-row partners
                                              included, input and output rate within rows);
                                              the narrow case, every strip boundary at exactly
                                              6 W / LANES + 4 / LANES cycles; sink stalls of 1,
                                              2 and 8 cycles after output row 2 and of 1 cycle
                                              after every second row, L exactly after the last
                                              stall cycle and the stall bound of Interface,
                                              section 5, on every beat
   scripts/check_targets.tcl        CI        on the floorplan and globally placed databases:       R11, floorplan
   (make check-targets)                       utilization within 1.5 points of 52%, macro count     and scan
                                              by master, R0 or MY, flush with the north or south    targets
                                              core edge, halos, soft blockages in the channel
                                              mouths, pin edges, signals on M1 to M7 and supply
                                              straps on M8 and M9, M9 strap ends equal to the
                                              sign-off supply sources, 16 chains from scan_in to
                                              scan_out without a fork, chain 15 on apb_pclk
                                              alone, no synchronizer flop on a chain, every scan
                                              flop on exactly one chain
   flow/scripts/ci_check.tcl        CI        on the globally placed database in func and shift:    --
   (make ci-flow)                             every constraint query matches an object, no
                                              endpoint is unconstrained, macros fixed, inside the
                                              core, on grid, R0 or MY and apart, every supply pin
                                              on its net, power grid connected
   tests/scan/run.sh                CI        Icarus shift simulation of a netlist with              scan targets
                                              scan_en and scan_mode at 1: a pseudo-random pattern
                                              through each of the 16 chains, each chain's delay
                                              and QN inversion parity against the stitched flop
                                              count, the stitched flops against the netlist's
                                              scan flops
   scripts/clock_report.tcl         signoff   on the routed database in each mode at the slow and   clock
   (make final_reports)                       fast corners: the arrival at every register and SRAM  targets
                                              clock pin, port registers within 30 ps of their
                                              clock's mean arrival, SRAM clock pins within 50 ps,
                                              no sink on a clock port's own net
   scripts/check_final.tcl          signoff   on the routed database: SLVT cells at most 25% of     Vt target
   (make check-final)                         the standard cells; utilization of cells and macros
                                              over the core, reported
   flow/scripts/report_final.tcl    signoff   extracted setup and hold in each mode and corner,     R9, S2, C4
   (make final_reports,                       one session each with the constraints read after
   rev_b_reports)                             the parasitics, the number of endpoints under
                                              41.6 ps and under 0 ps of setup slack, the scan_en
                                              paths in shift mode, and the same database timed at
                                              1,000 ps
   scripts/check_eco.tcl            signoff   each ECO revision against its start (rev B against    ECO rules,
   (make check-eco,                           rev A, rev C against rev B): instances resized, Vt     H3
   check-eco-rev-c)                           swapped, moved, added and removed, each round
                                              against 3% of the instances it starts from and all
                                              rounds against 3% of rev A's; macro places and
                                              orientations, pin shapes, clock-tree connections and
                                              drivers, and every supply wire and via unchanged
   mk/handoff.mk                    signoff   every hand-off view of the three revisions built and  H1, H2
   (make handoff)                             not empty; flow/scripts/handoff_compare.py sets the
                                              max and min models against the block's own STA on
                                              every port at SS and FF in both modes, 2 ps bound;
                                              flow/scripts/handoff_ir.py takes the IR report from
                                              the revision's own sign-off result only
   flow/scripts/compare_rc.py       hand      wire RC per layer fitted to extraction, and the       C3
                                              estimate against extraction on the longest and
                                              widest nets
   flow/scripts/report_place.tcl    hand      placed timing at 1,000 ps and 1,041.6 ps, density     R9, R11
   (make place_reports)                       map and coefficient column density, SLVT share
   model/test_model.py,             CI        section 2                                             --
   model/gen_cases.py --check
   ===============================  ========  ====================================================  ===============

The findings not named in sections 3 and 5 are covered elsewhere. S2 is
covered by the trial before freeze, in which the sign-off command timed rev
A's routed database at 1.000 ns with no change (run trial-4), and C5 by rev
B's sign-off on the closed database (run revb-1). P6 is covered by
the 10% macro derate in both constraint files.

Each own check was seen to fail once on a bad input, kept outside the
repository:

.. table:: Bad inputs that each own check rejected

   ===============================  ===========================================================
   Check                            Bad input and what it reported
   ===============================  ===========================================================
   tests/xcheck/run.sh              a copy of the RTL with a reset removed from a control
                                    register: an unknown control output after reset
   tests/scan/run.sh                a copy of the netlist with one SI moved past a flop of
                                    chain 3: "expected 582 flops" with 581 measured; the same
                                    SI left unconnected: no delay repeats scan_in
   tests/lanes/run.sh               one digit changed in an expected beat; an expected latency
                                    of 40; the frame-start bit cleared; Verilator off the PATH;
                                    a missing case folder; the RTL before commit acc84d0, whose
                                    LANES = 4 strip boundary took 50 cycles for 49 and whose
                                    latency stayed 40 and 41 after a sink stall (run lanes4-1)
   scripts/check_targets.tcl        a copy of the placed database with s_axis_tvalid moved to
                                    the east edge: "s_axis_tvalid is on the east edge"
   flow/scripts/ci_check.tcl        a port name misspelt in a copy of the constraints; supply
                                    pins left unconnected; a macro moved outside the core, off
                                    grid and onto another; shift mode with the ICG test pin
                                    held at 1
   scripts/clock_report.tcl         a copy of the routed database with four BUFx2 cells ahead of
                                    the clock pin of the output valid register: "core_clk port
                                    registers 305.5 to 426.7 ps, 94.6 ps from the mean (limit 30)"
   scripts/check_final.tcl          a copy of the routed database with every third LVT cell
                                    swapped to its SLVT twin: "22500 of 67447 standard cells,
                                    33.36% (at most 25%)"; a missing database: an error and exit
                                    status 1
   scripts/check_eco.tcl            a copy of rev B's database with one macro moved 1.08 um:
                                    a failure on macros; a copy with 4% of the cells swapped to
                                    SLVT: "2,744 of 68,620 instances (4.00%, at most 2,058)",
                                    and a failure on the clock tree, since 17 clock buffers
                                    were among them; a rev C round of 2,100 Vt swaps on rev B's
                                    database: "2100 of 2072 allowed instances changed or added"
                                    on the round and on the total
   flow/scripts/handoff_compare.py  the func SS min model with m_axis_tvalid's earliest arc
                                    moved 5 ps late, run by make before every comparison: "1
                                    figures fail the 2.0 ps bound" on that arc alone
   flow/scripts/handoff_ir.py       rev B's sign-off result given for rev A, rev B's
                                    configuration at rev A's period, another database and a
                                    missing result: each an error and no report (run handoff-2)
   model/test_model.py,             a copy of the model with the mirror rule changed to
   model/gen_cases.py --check       -i - 1 (three tests fail, the case check exits 1); a case
                                    folder with an edited, a missing and an extra file
   ===============================  ===========================================================

6 Rev B1
========

Rev B1 is verified with the released model, case generator and testbench as
changed by eco/revb1_model.patch and eco/revb1_tb.patch. ``make rev_b1_source``
applies these and the RTL patch to a copy in rev B1's build folder and
generates the cases there, so the released files stay as they are and rev A, B
and C keep the verification of sections 2 to 5. Rev B1's sign-off
configuration points the bench, coverage, mutants and RTL checks at the
patched copy and equivalence at its reference netlist (Specification,
section 11).

6.1 Model and cases
-------------------

The patched model takes a CORING field with each frame's settings and applies
the rev B1 arithmetic of the Specification, section 4.5, so settings.hex gains
a ninth word a frame. The model test class CoringTest in model/test_model.py
holds the limit stage as built, with its 18-bit registered thresholds and
five-way select (Specification, section 6.5), to the formula.

.. table:: Model tests of rev B1 (class CoringTest)

   ============================  ========================================================================
   Test                          Check
   ============================  ========================================================================
   test_select_at_every_edge     the limit stage as built against the formula at dg from c - 1 to c + 2
                                 and from c + lim - 1 to c + lim + 2, their negatives, 0, 1, -1 and both
                                 extremes of dg, for CORING 0, 1, 2, 3, 0x5A5, 0x800 and 4095 against
                                 DETAIL_LIMIT 0, 1, 2, 3, 0x100, 0x5A0 and 4095
   test_select_random            the same on 50,000 random values of dg, CORING and DETAIL_LIMIT
   test_coring_shape             no step at the thresholds and the sign kept, for CORING 1, 0x5A5 and
                                 4095
   test_coring_zero_gives_rev_b  20,000 random pixels at CORING 0 against rev B's output
   test_coring_by_hand           five outputs worked by hand, one of them at the largest settings
   test_coring_leaves_curve      a frame at CORING 0x20 changes the output but not the base, histogram or
                                 curves
   ============================  ========================================================================

The generator adds three cases, listed below. Every released case is generated
at CORING 0, and its input, output and lengths files come out identical to the
released ones.

.. table:: Cases of rev B1

   ================  ======  ==============================================================================
   Case              Frames  Content
   ================  ======  ==============================================================================
   coring            5       threshold edges at CORING 2 and DETAIL_LIMIT 3, CORING 2 above DETAIL_LIMIT 1,
                             CORING 1, CORING 0x5A5 and CORING 0xFFF with DETAIL_LIMIT 0xFFF
   coring_streams    6       visible and thermal frames in turn, with CORING 0, 8, 0x30, 0, 0xB and 3
   coring_reset      2       one image at the reset settings, then with CORING 0xFFF
   ================  ======  ==============================================================================

The generator refuses a coring case that cannot show a fault. Frames 0 and 1
of coring have a pixel at every threshold edge whose output moves when its
limited detail moves by one, every bit of CORING changes an output of coring
when it is flipped, and every frame of coring_streams and the first two output
rows of each frame of coring_reset change when the frame takes the CORING of
another frame of its case.

6.2 Testbench
-------------

The patched testbench keeps the twelve runs of section 3 and the checks of
every run, and adds the stimulus below. It reads its cases from the folder
given by ``+cases=PATH``, so that rev B1's runs read the copy's cases.

.. table:: Rev B1 additions to the testbench runs

   ====================  ==================================================================  ============
   Run                   Stimulus and checks added in rev B1                                 Findings
   ====================  ==================================================================  ============
   streams               coring_streams with a random source and a stalling sink, failing    E4
                         when no output beat of those frames was stalled
   registers             CORING reset value, write patterns, byte strobes, read-back and     Interface,
                         bank independence, 0x11C and 0x21C mapped, ID 0x0DDE0101, and the   section 2
                         coring case on each stream's bank
   midframe              the running stream's next CORING written during a frame of          R3
                         coring_streams, used from the next frame of that stream and not
                         before
   core_reset            the copy-handshake sweep timed from the wait on s_axis_tvalid       R6, R7
                         (section 7)
   apb_reset             CORING back to 0 after an APB reset in mid-copy, and a sweep of     R3, R7
                         APB resets across the copy on coring_reset (47 points), each frame
                         matching either the written or the reset CORING and never a
                         mixture
   both_resets           random CORING written before the resets and read back as 0, and     R6, R7
                         the copy-handshake sweep timed from the wait on s_axis_tvalid
                         (section 7)
   ====================  ==================================================================  ============

The design and bench checks of signoff run on rev B1's configuration passed on
the patched copy, with 16 of 16 bench items, FIGURE mpix_s 1920.1 at the
bench's period of 1.0416 ns and a latency of 42 cycles.

6.3 Tests of rev B1
-------------------

Each test that rev B1's specification and review call for is made by the run
or model test below.

.. table:: Tests of rev B1

   ============================================  ========================================================
   Required test                                 Run or model test
   ============================================  ========================================================
   limit stage as built at every edge (E1)       model tests test_select_at_every_edge and
                                                 test_select_random
   routed timing of the limit stage (E1)         timing of the patch placed (run revb1-1) and routed and
                                                 extracted (run revb1-2) at SS
   no copy register changed (E2)                 cone list of eco/revb1_cones.py, run revb1-0
   no base cell moved by the patch (E3)          scripts/check_eco.tcl (make check-eco-rev-b1), not run yet
   thresholds follow the slot's stream (E4)      run streams with coring_streams and a stalling sink
   equivalence with the reference netlist (E4)   equivalence check of signoff run, not run yet
   CORING 0 gives rev B's output                 test_coring_zero_gives_rev_b, the released cases
                                                 regenerated unchanged, all twelve runs
   coring edges and extremes in the RTL          run registers, coring case on both streams
   CORING register, strobes, ID, addresses       run registers
   CORING from the next frame of its stream      run midframe
   CORING reset, copy never mixed                runs apb_reset and both_resets
   latency and throughput                        run workload
   ============================================  ========================================================

6.4 Mutants and own scripts
---------------------------

The mutant check of signoff run on rev B1's configuration draws its mutants
from the patched RTL and runs them against the patched testbench. It runs in
``make signoff``. Run on the patched copy of commit 6faf9a6 (``signoff run
signoff/tamworth_dde_revb1.toml --only coverage,mutants``), coverage passed
and the bench caught 30 of 30 mutants of the default draw and 20 of 20 of the
control draw, with three more of the control draw proved equivalent and
replaced. None of the drawn mutants lies in the coring logic, and no other draw
(``--seed``) has been run on it.

The cone finder, eco/revb1_cones.py, also checks rev B1's final netlist
against the reference netlist (``--check``) in ``make check-eco-rev-b1``. Run
with rev B's routed netlist as the base, it fails as it must, with 49
registers changed and 123 new (run revb1-0). The own scripts below cover rev B1, and those marked signoff
run on rev B1's final netlist and database in ``make signoff``.

.. table:: Own scripts of rev B1

   ==================================  ========  ==========================================================
   Script                              Run by    Checks
   ==================================  ========  ==========================================================
   make ci-rev-b1                      CI        signoff run of rev B1's configuration, design and bench
                                                 groups, on the patched copy
   tests/scan/run.sh                   signoff   shift simulation through every chain of rev B1's final
                                                 netlist, against its own chain report
   tests/xcheck/run.sh                 signoff   four-state run of section 5 on the patched RTL (RTL_DIR)
   tests/lanes/run.sh                  signoff   LANES = 2 and 4 on the patched RTL (RTL_DIR), with rev B's
                                                 workload case at CORING 0
   scripts/check_targets.tcl           signoff   rev A's floorplan and rev B1's final database against the
                                                 targets of section 5, with rev B1's sign-off configuration
   scripts/check_eco.tcl               signoff   make check-eco-rev-b1: the patch and each round against 3%
                                                 of their start and all against 3% of rev A's instances,
                                                 moved base cells (none in the patch), nets rerouted, added
                                                 registers by clock group and scan chain, macros, pins and
                                                 supply unchanged, clock connections unchanged but for the
                                                 clock pins of added registers, then
                                                 scripts/check_final.tcl
   eco/revb1_cones.py                  signoff   make rev_b1_cones, ahead of the patch: the registers whose
                                                 next state changed and the new registers
   ==================================  ========  ==========================================================

Of these, make ci-rev-b1, the cone finder, the four-state run and the lane
check have run on commit 011aa24's patched copy: the four-state run passed,
and the lane check passed with latency 42 at LANES = 2 and 39 at LANES = 4
once told rev B1's ID (+id=0DDE0101), which it failed without. Rev B1's
patch is placed but not routed clean (run revb1-1, signoff/pending), so the
scripts that read its final netlist or database have not run.

7 Not yet verified
==================

The following is not verified yet.

* At LANES = 4 only the lane check's runs have run (section 5). No other
  testbench run, synthesis, floorplan or 37-macro memory set has been checked
  at LANES = 4, and the path from m_axis_tready through the output unit's
  hold to the front end, which only LANES = 4 has, is not timed.
* The testbench holds scan_en, scan_mode and scan_in at 0, so shift mode and
  the bypass of the reset synchronizers in scan_mode are not simulated. No
  capture cycle is simulated, and the tester's scheme of one clock per capture
  cycle (Specification, section 13.2) rests on the tester.
* The 13 mutant survivors of section 4 rest on reasoning alone. Neither a
  run nor a proof of the sign-off command has shown them equivalent.
* The curve builder's empty-total branch cannot be reached by a frame, since a
  frame has at least one pixel and a clipped count is at least 1.
* The power and IR drop are judged at the power of the kit's typical-only
  SRAM views, about 5.2 mW a register file, which exceeds the 1.5 mW and
  1.0 mW a macro that the specification assumes. Both are estimates, and the
  drop at the specification's macro power is not measured separately.
* No chip-level flow has read the hand-off views, and the netlist with supply
  pins has had no LVS of its own. The TT models are not compared with the
  block's STA, and the min models keep the output slews of the latest path.
* The reset ports' bound to their synchronizers (set_max_delay) has no
  Liberty arc. In func the model writer turns it into a setup arc, which the
  chip must not take in place of the hand-off SDC's bound.
* The copy-handshake sweeps of runs core_reset and both_resets in the
  released testbench read offer_time in the same time step in which another
  process writes it. Every sweep point's reset therefore landed at the frame
  start offer, and a reset in each later cycle of the copy handshake was never
  applied to rev A, B or C. The released testbench is frozen and keeps this
  weakness. Rev B1's testbench times the sweeps from its own wait on
  s_axis_tvalid, which removes the race, so rev B1's runs core_reset and
  both_resets place their resets across the handshake. Rev B1's copy logic
  differs from rev B's only in its width.
* tests/lanes runs rev B1 at LANES = 4 on the workload case at CORING 0 only,
  so coring is not simulated at LANES = 4.
* Rev C's round traded hold cells down to 10 ps of hold slack at FF. The
  histogram write data then leaves its last hold cell with up to 210 ps of
  slew at SS, inside the 320 ps limit but above the slews of rev A.
