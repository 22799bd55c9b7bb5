# TAMWORTH-DDE

TAMWORTH-DDE is the guided-filter detail-enhancement engine of a dual-spectrum
surveillance camera SoC. It reads strips of 14-bit luma on a 64-bit
AXI4-Stream, filters them with a self-guided 7x7 guided filter, maps the
filtered base through a per-frame tone curve, adds back a gained and limited
detail layer, and writes 12-bit luma on a second 64-bit AXI4-Stream, two
pixels a cycle. The visible and thermal streams share the engine, each with
its own settings and curve, programmed over APB4. The block is one flat ASAP7
hardened block, `tamworth_dde`, of about 69,000 cells and 22 kit SRAMs.

![Routed layout of rev C, run final-8](runs/final-8.png)

Release 1.1, from commit 385cb4d, holds three revisions of the block. Rev A
runs core_clk at 960 MHz, rev B at 1.0 GHz and rev C at 1.1 GHz. Rev B is an
ECO on rev A's routed database, which changed no instance because rev A
already meets 1.000 ns. Rev C is one ECO round on rev B's routed database,
which changed 101 instances of the 2,072 allowed. All three revisions are
signed off: one `make signoff` from a clean checkout of commit 385cb4d (run
final-8, 109 minutes on eight threads of a 15-core machine) gave
SIGNOFF PASS for `tamworth_dde` (run full-8), `tamworth_dde_revb` (run
revb-2) and `tamworth_dde_revc` (run revc-2), and every own check passed.
`signoff run --release` then passed on all three configurations (runs
release-a2, release-b2 and release-c). The figures below come from those
runs. Later commits add rev B1, run make signoff's steps side by side, and
extend scripts/check_eco.tcl and tests/lanes/run.sh. They leave the flow and
ECO scripts of rev A, rev B and rev C as they were, but for the list of
changed instances in eco/rounds.tcl's round report, which now also prints
added cells (rev C's round adds none).

Rev B1, the B stepping with detail coring, is being made as a functional ECO
on rev B's routed database for release 1.2. It is not signed off. Its first
whole chain (patch, two timing rounds, final views) reached `signoff run`
and failed (run revb1-4): the patch had mapped three read-decode nets and
lane 0's limit compares onto existing nets that differ from them on rare
inputs, had left the clock leaf nets of its new registers unrouted to them,
had loaded seven input ports directly, and its routing of changed nets
among held wires broke rules that the router does not apply against held
wires. The scripts now fix the first three, and each routing session runs
the router's checker after it, but rev B1's rebuilt patch did not converge
in four sessions: the checker still finds 70 markers, most of them on a
single rerouted net, which freeing held nets does not clear (run revb1-5,
section "Rev B1"). Rev A, rev B and rev C stay as released in 1.1. A `make signoff` of a clean checkout of commit fbd015e, with
its steps side by side (run final-9), gave SIGNOFF PASS again for
`tamworth_dde` (29 passed), `tamworth_dde_revb` (30) and `tamworth_dde_revc`
(30) with the figures below, and every own step of the three passed.
`signoff run --release` then passed on rev A, rev C and rev B in that build
(runs release-a3, release-c2 and release-b3). Rev B1's layout steps did not
run in it.

The RTL is frozen: rtl/ as of commit 27ccf6f (runs/freeze.rst). Rev B1's
changes to the RTL, model, case generator and bench are patches in eco/ that
make applies to a copy. signoff/pending lists rev B1's open items.

## Targets and results

Each figure names its run. Runs final-8, full-8, revb-2 and revc-2 are all
from commit 385cb4d.

| Target | Specification | Rev A, 1.0416 ns | Rev B, 1.000 ns | Rev C, 0.9091 ns |
|---|---|---|---|---|
| Throughput | 2 pixels a cycle | 1,920.1 Mpixel/s (full-8) | 2,000.0 Mpixel/s (revb-2) | 2,200.0 Mpixel/s (revc-2) |
| Latency, input row y+6 to output row y | 44 cycles or less, fixed | 42 cycles on every beat (full-8) | 42 cycles (revb-2) | 42 cycles (revc-2) |
| Setup WNS at SS, func / shift | 0 ps or better | +47.1 ps / +569.5 ps (full-8) | +5.5 ps / +569.5 ps (revb-2) | +38.0 ps / +570.2 ps (revc-2) |
| Setup WNS at FF, func / shift | 0 ps or better | +293.3 ps / +766.0 ps (full-8) | +270.4 ps / +766.0 ps (revb-2) | +225.7 ps / +765.3 ps (revc-2) |
| Hold WNS at SS, func / shift | 0 ps or better | +30.0 ps / +30.0 ps (full-8) | +30.0 ps / +30.0 ps (revb-2) | +27.8 ps / +27.8 ps (revc-2) |
| Hold WNS at FF, func / shift | 0 ps or better | +7.6 ps / +7.6 ps (full-8) | +7.6 ps / +7.6 ps (revb-2) | +6.5 ps / +6.5 ps (revc-2) |
| Port-register skew, core_clk | 5% of the period or 30 ps (sign-off), 30 ps (own check, rev A) | 29.1 ps of 52.1 ps (full-8); 29.6 ps (final-8) | 29.1 ps of 50.0 ps (revb-2) | 29.1 ps of 45.5 ps (revc-2) |
| Clock-pin slew at TT | 60 ps | 39.8 ps (full-8) | 39.8 ps (revb-2) | 40.5 ps (revc-2) |
| Cells | about 50,000 planned, 100,000 at most | 64,906 after synthesis, 69,056 routed (final-8) | 69,056 (revb-2) | 69,050 (revc-2) |
| Utilization, cells and macros over the core | 52% at the start | 56.3% of a 237.60 x 118.80 um core (final-8) | 56.3% (revb-2) | 56.3% (revc-2) |
| SLVT share | 25% of cells at most | 0.07%, 48 cells (final-8) | 0.07%, 48 cells (revb-2) | 0.15%, 103 cells (revc-2) |
| Static IR drop, VDD / VSS | 3% per rail | 2.30% / 2.26% at 145.3 mW (full-8) | 2.40% / 2.36% at 151.3 mW (revb-2) | 2.63% / 2.59% at 165.9 mW (revc-2) |
| DRC, LVS, routing | clean | 0 DRC (stock-block rules aside), LVS clean, 0 router markers (full-8) | the same (revb-2) | the same (revc-2) |
| Instances changed or added by the ECO | 3% a round, 2,072 over a revision's rounds | -- | 0 of 2,072 (revb-2) | round 1: 101 (50 resized, 45 Vt swapped, 6 removed, 0 added; 8 moved); total 101 of 2,072 (revc-2) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (full-8) | SIGNOFF PASS, 29 checks (revb-2) | SIGNOFF PASS, 29 checks (revc-2) |

Every path into or out of an SRAM, and the power and IR drop, rest on the
kit's typical-only SRAM views, so those figures are estimates. Power and IR
drop are judged at the macros' Liberty power, about 5.2 mW a register file,
which exceeds the 1.5 mW and 1.0 mW a macro that the specification assumes.
The throughput of rev B and rev C is the bench's cycle count at their
periods, since the bench runs at design.json's rev A period.

The core clock tree has a known weakness. Its SRAM branch is balanced at the
slow corner alone, so at FF the histogram macros' write clock arrives 60.7 ps
after the registers that launch their data, and rev A's hold repair put delay
cells into that data. The tree is frozen in an ECO, so rev C traded those
cells back to 10 ps of hold slack at FF (runs revc-0 and revc-1). A later
rebuild of the block should balance the SRAM branch at both corners
(Integration Notes, section 7.3).

## Rev B1

Rev B1 adds a CORING register to each bank (0x11C visible, 0x21C thermal)
that takes a programmable threshold off the gained detail, and reads ID
0x0DDE0101 (Specification, sections 4.5, 6.5 and 8). Its figures so far are
given below.

| Item | Target | Rev B1 |
|---|---|---|
| Bench on the patched copy | BENCH PASS, 2 pixels a cycle, latency fixed, 44 cycles at most | 16 of 16 items, 1,920.1 Mpixel/s at 1.0416 ns (2,000.0 at 1.000 ns), 42 cycles (signoff --only design,bench, commit 6faf9a6) |
| Coverage and mutants on the patched RTL | 90% lines and branches; 26 of 30 and 14 of 20 caught | passed; 30 of 30 and 20 of 20 caught (signoff --only coverage,mutants, commit 6faf9a6) |
| Registers changed and added | no copy register among the changed | 49 changed (read data, PSLVERR, limit stage), 123 added (run revb1-0) |
| Instances | 2,072 over the patch and its rounds | 1,720: patch 1,372 added (123 registers) and 306 removed with no base cell moved, round 1 54, round 2 1 (run revb1-4, scripts/check_eco.tcl); the corrected cone copy takes 1,306 cells where this patch took 1,249 (commit ffc7bed) |
| Registers added, by clock group and chain | each on its RTL group's clock net, in the nearest chain of its domain | apb_pclk 24 and holding gate 24 in chain 15; shadow gate 24 and tone pipeline gate 51 in chains 9, 11, 12 and 13 (run revb1-2) |
| Nets rerouted | only nets whose pins changed, others named with the reason | patch: 1,809 with changed pins and 104 held nets freed from router markers, each named in the report; 0 others; 0 router markers (run revb1-2); 1,944 over the patch and both rounds (run revb1-4), but the sign-off found 677 rule violations and 73 shorts between held and new wires and cells, and 17 clock leaf nets open; with the router's checker after each session, the rebuilt patch (1,872 nets with changed pins) still had 70 checker markers after four sessions (run revb1-5) |
| Limit stage slack at SS, 1.000 ns | 0 ps or better | +138.2 ps in rev B, +134.2 ps with the patch routed and extracted (run revb1-2) |
| Setup at SS and hold at FF after the patch | 0 ps or better | -47.1 ps (new threshold registers, copied cone unsized) and -16.4 ps (scan hops into new registers), extracted, so round 1 follows (run revb1-2) |
| Round 1 | setup and hold met, within the instance limit | three histogram hold cells traded, one decode driver sized, 37 cells resized (32 Vt swaps), 3 buffers removed, 13 hold buffers added: setup +21.7 ps at SS and hold +5.3 ps at FF on global-route estimates (run revb1-3); routed clean in a third session that freed the held nets beside the last marker; extracted, setup +37.7 ps at SS and hold -7.9 ps at FF on one scan hop (run revb1-4) |
| Round 2 | hold met at FF | one HB2xp67 in front of the failing scan input, on extracted parasitics; 2 nets rerouted; setup +37.7 ps at SS, hold +1.3 ps at FF, extracted (run revb1-4) |
| Frozen items against rev B | ports, pins, pin order, outline, clock tree, V7 to M9 | 10 of 10 on the patch's database, the 123 new registers listed as clock-tree exceptions (run revb1-2) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 19 passed; failed gatesim, equiv, rtl, routing, drc, lvs, parasitics, electrical (the faults above), power and IR (the workload's name), record (no row yet) (run revb1-4) |

Rev C's round rerouted every signal net but the clock's (69,542 nets in run
revc-1; the sign-off's nets_rerouted figure 50,112 in the release check of
release 1.1). scripts/check_eco.tcl, which compares each net's wire entry by
entry, counts 50,580 nets with changed wires for the same 101 instances (50
resized, 45 Vt swapped, 8 moved, 6 removed) in the make signoff of a clean
clone of commit 6faf9a6. Rev C stays as released. Patches and rounds from rev B1 on route
only the changed nets and hold every other wire (eco/incremental.tcl): on
150 nets of rev B's database this took 157 s and changed no other net, where
a plain detailed route took 1,605 s and moved 54 other nets (run revb1-1a).
The held routing is not yet legal: the router does not report every rule
against held wires, and the sign-off found the violations (runs revb1-4 and
revb1-5).

## What is closed and what is open

Closed in release 1.1: rev C at 1.1 GHz in one ECO round (runs revc-0 and
revc-1); timing models with a max and a min view at each corner, compared
with the block's STA on every port at SS and FF in both modes (run
handoff-2); the hand-off IR report taken from each revision's sign-off
result; ECO rounds that share their queries, repair with the resizer on
global-route estimates, trade hold cells, keep the clock nets' wires and
stop before routing on any hold or slew miss; the ECO check per round.

Open, and listed in doc/verification.rst: 13 mutant survivors of other draws
than the default, each with the reason no test can see it but not proved
equivalent; the hand-off views have not been read by a chip-level flow; the
TT models are not compared with the block's STA; the reset ports' bound to
their synchronizers has no Liberty arc and comes from the hand-off SDC; the
SRAM branch of the clock tree is balanced at SS alone; LANES = 4 has only run
the workload case.

Open for release 1.2 (signoff/pending): rev B1 is not signed off. Its first
whole chain failed the sign-off (run revb1-4), and the rebuilt patch has no
routed database: the routing of changed nets among held wires leaves
markers that the router does not report and that freeing held nets does not
clear (run revb1-5). The project's random-pattern
cone check (eco/revb1_cones.py --check) passed that wrong patch and is no
proof; the sign-off's equivalence check is the one that counts. The mutant
draws on the patched RTL hit no coring logic. make signoff has run rev A,
rev B and rev C from one clean checkout with its steps side by side (run
final-9), but not yet rev B1's layout steps, and `signoff run --release` has
passed on rev A, rev B and rev C of that build but not run on rev B1.

## What is checked

* `make ci` on every landing (7.4 minutes for .ci/run on a clean clone of
  commit fe7279c at eight threads): the model's self-checks, `signoff run
  --only lock,design,bench,coverage,mutants` (the twelve bench runs, 99.5% of
  lines and 98.6% of branches covered, every drawn mutant caught), the four-state
  Icarus run (tests/xcheck), the latency and data check at LANES 2 and 4
  (tests/lanes), the flow through global placement with its constraint and
  supply checks, the scan shift simulation through all 16 chains of the
  globally placed netlist (tests/scan), `signoff run --early`, the
  floorplan and scan target check (scripts/check_targets.tcl), and rev B1's
  patched copy with `signoff run --only design,bench` of its configuration.
  With rev B1 added, .ci/run passed on clean clones of commits 0d45e28 and
  e229a1a in 38 and 31 minutes at eight threads, while a make signoff and a
  routing trial shared the 15-core machine, and on a clean clone of commit
  69a43b9 in 34 minutes beside two release runs. `make ci` now runs two
  lines of these steps side by side, the design and bench checks and the
  flow with the checks on its result, and .ci/run passed on a clean clone of
  commit d22fb58 in 19.7 minutes (1,180 s) beside a six-thread routing
  session of rev B1's patch, and on a clean clone of commit da7cec0 in 17.6
  minutes (1,058 s).
* `make signoff` from a clean checkout (run final-8, 109 minutes on
  eight threads of a 15-core machine): synthesis to GDS, the repair stage on
  extracted parasitics, the whole `signoff run` of rev A, the flow's routed
  timing per mode and corner at 1.0416 ns and 1.000 ns, the clock arrivals at
  the port registers and SRAM clock pins (scripts/clock_report.tcl), the
  four-state run, the lane check, the scan shift simulation on the final
  netlist, the target check, the SLVT share and utilization
  (scripts/check_final.tcl); then for rev B and for rev C the ECO rounds,
  the whole `signoff run`, the timing at the revision's period and the ECO
  check (scripts/check_eco.tcl); and the hand-off views of all three
  revisions with their model comparison. make signoff now runs these as
  steps side by side and adds rev B1's patch, sign-off run, ECO check, cone
  check of its final netlist, scan, four-state, lane and target checks and
  hand-off. Release 1.1's figures come from the earlier, sequential form of
  the target. The new form, run on a clean clone of commit 6faf9a6 without
  rev B1's steps, gave `SIGNOFF PASS tamworth_dde: 29 passed` with rev A's
  released figures (setup +47.1 ps at SS, hold +7.6 ps at FF, 145.3 mW) and
  passed the four-state run, the lane check, the scan shift simulation, the
  target check, the SLVT share and rev B's ECO check, and gave
  `SIGNOFF PASS tamworth_dde_revb: 30 passed`.

The project needs the machine's `signoff` command, the sign-off.

## Building

The flow needs `signoff`, OpenROAD, OpenSTA, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, jq, patch, Python 3.11 with numpy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, sign-off function checks, own checks, flow through global placement, early sign-off, target check |
| `make place place_reports` | synthesis, floorplan, scan, placement and the placement reports in build/tamworth_dde |
| `make final` | the clock tree, routing, the repair stage, the final database, DEF, netlist, SDC, parasitics and GDS, and the final reports |
| `make rev_b_reports` | rev A's routed database timed at 1.000 ns |
| `make rev_b` | rev B's ECO round on rev A's routed database and rev B's views in build/tamworth_dde_revb |
| `make rev_c_survey` | rev B's failing endpoints at 909.1 ps by class, before rev C's rounds |
| `make rev_c` | the survey, rev C's ECO round on rev B's routed database and rev C's views in build/tamworth_dde_revc |
| `make handoff` | the hand-off views of the four revisions (GDS, database, LEF, max and min Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, timing reports, IR report, model comparison) |
| `make rev_b1_source` | rev B1's patched copy of the RTL, model, bench and cases in build/tamworth_dde_revb1/src |
| `make rev_b1_cones` | rev B1's reference netlist and its changed registers and cones against rev B (eco/revb1_cones.py) |
| `make rev_b1` | rev B1's patch on rev B's routed database, its rounds and views |
| `make signoff` | everything above and the sign-off runs of the four revisions, as steps side by side (`SIGNOFF_JOBS`, 3 by default); the detailed routes of ECO rounds each reserve their peak memory and start when the routes running leave room for it in the machine's memory (flow/scripts/route_slot.sh, `ROUTE_MEMORY_GB`), and rev C's round starts after rev B1's patch; every step runs, its log goes to build/steps, and the target fails at the end if any failed. `SIGNOFF_ARGS=--record` records the figures in runs/signoff.csv |
| `python3 model/gen_cases.py` | regenerates the bench's cases in tests/cases |

`build/` may be a link to a folder elsewhere, and every result is rebuilt
from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, verification plan, design review |
| rtl/ | the Verilog of the block, one module per file |
| sim/ | simulation models of the kit SRAMs, written from their LEF pins |
| model/ | the bit-exact reference model and the case generator |
| tb/ | the self-checking top-level testbench |
| tests/ | generated cases and the project's own checks |
| flow/ | constraints, Yosys and OpenROAD scripts, hand-off scripts |
| eco/ | the ECO rounds of rev B and rev C, their shared queries, the survey and the final views; rev B1's patches, cone finder, database patch and routing of changed nets |
| signoff/ | the locked limits and the sign-off configuration of each revision |
| runs/ | the run table and the records of the runs that decided something |
