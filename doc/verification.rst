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
   APB                     apb_pready is 1 in every access phase, a transfer during an APB reset
                           completes with PSLVERR, and irq is 0 during an APB reset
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
   ==================  ===========  ==============================================================  ============

The apb_pready check of every run also covers R3. The workload run prints
``FIGURE mpix_s`` and ``FIGURE latency_cycles``, which the sign-off
configuration holds to at least 1,920 Mpixel/s and at most 44 cycles. The
testbench runs at the rev A period of 1.0416 ns unless ``+period_ns`` is given.

4 Own scripts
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
   tests/lanes/run.sh               CI        Verilator builds at LANES = 2 and 4 on the workload   R10
                                              case with a full source and a ready sink: output
                                              beats against the model, L of the lane count on
                                              every beat (virtual-row partners included), input
                                              and output rate within rows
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
   flow/scripts/report_final.tcl    signoff   extracted setup and hold at both corners in each      R9, S2
   (make final_reports,                       mode, the number of endpoints under 41.6 ps of setup
   rev_b_reports)                             slack, and the same database timed at 1,000 ps
   flow/scripts/report_place.tcl    hand      placed timing at 1,000 ps and 1,041.6 ps, density     R9, R11
   (make place_reports)                       map and coefficient column density, SLVT share
   model/test_model.py,             CI        section 2                                             --
   model/gen_cases.py --check
   ===============================  ========  ====================================================  ===============

The findings not named in sections 3 and 4 are covered elsewhere. S2 is
covered by the trial before freeze, in which the sign-off command timed rev
A's routed database at 1.000 ns with no change (run trial-4). P6 is covered by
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
                                    a missing case folder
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
   model/test_model.py,             a copy of the model with the mirror rule changed to
   model/gen_cases.py --check       -i - 1 (three tests fail, the case check exits 1); a case
                                    folder with an edited, a missing and an extra file
   ===============================  ===========================================================

5 Not yet verified
==================

The following is not verified yet.

* At LANES = 4 only the workload case has run, with a full source and a ready
  sink, to check output, latency and rate. No other testbench run, synthesis,
  floorplan or 37-macro memory set has been checked at LANES = 4.
* The testbench holds scan_en, scan_mode and scan_in at 0, so shift mode and
  the bypass of the reset synchronizers in scan_mode are not simulated.
* Other draws of mutants (sign-off's ``--seed`` 2 to 5) leave 1 to 4 of 30
  and 1 to 4 of 20 survivors. Some need cases that the bench does not have yet:
  FRAME_COUNT bit 10 and front-end row bits 8 and 11 need more frames and
  taller strips, a curve-builder bin count of 2^18 or more needs a larger
  frame, and the thermal 49 EPSILON bit 11 and a bit of the reciprocal
  multiply need EPSILON values other than round ones. Others change only tag
  registers that a 40-cycle reset flushes anyway, RAM reads that no output
  uses, the scan-mode branch of the reset synchronizer, or the copy-request
  guard, and two in the front end (the COPY state's next-state term and row
  bit 0 in the idle path) are not explained yet.
* The curve builder's empty-total branch cannot be reached by a frame, since a
  frame has at least one pixel and a clipped count is at least 1.
* Rev B has not started. Its ECO scripts, their equivalence and their
  sign-off at 1.000 ns are not built.
* The power and IR drop rest on the kit's typical-only SRAM views and on the
  locked macro power added to them, so both are estimates, and the drop at
  the specification's macro power is not measured separately.
