# TAMWORTH-DDE

TAMWORTH-DDE is the guided-filter detail-enhancement engine of a dual-spectrum
surveillance camera SoC. It reads strips of 14-bit luma on a 64-bit
AXI4-Stream, filters them with a self-guided 7x7 guided filter, maps the
filtered base through a per-frame tone curve, adds back a gained and limited
detail layer, and writes 12-bit luma on a second 64-bit AXI4-Stream, two
pixels a cycle within a strip's rows. The visible and thermal streams share the engine, each with
its own settings and curve, programmed over APB4. The block is one flat ASAP7
hardened block, `tamworth_dde`, of about 69,000 cells and 22 kit SRAMs.

![Routed layout of rev C, run final-8](runs/final-8.png)

Release 1.1, from commit 385cb4d, holds three revisions of the block. Rev A
runs core_clk at 960 MHz, rev B at 1.0 GHz and rev C at 1.1 GHz. Rev B is an
ECO on rev A's routed database that changed no instance, because rev A
already meets 1.000 ns. Rev C is one ECO round on rev B's routed database,
which changed 101 instances of the 2,072 allowed.

No revision is signed off, because none meets the throughput requirement.
The testbench measures throughput as the sustained rate of frames sent back
to back, and the engine moves 2 pixels a cycle only within a strip's rows.
Each strip also spends six virtual rows with s_axis_tready at 0, and about
370 cycles pass between frames, so the workload's frames of two 256 x 128
strips run at 1.89 pixels a cycle (Interface, section 5). One `make
signoff` from a clean checkout of commit 59328ea (run final-10, 148 minutes on
eight threads of a 15-core machine) passed every check of the three
revisions but the throughput goals, which signoff/pending lists, and every
own check:

```
SIGNOFF OPEN tamworth_dde (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF OPEN tamworth_dde_revb (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
SIGNOFF OPEN tamworth_dde_revc (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
make signoff: every step passed
```

rtl/ is as frozen at commit 27ccf6f (runs/freeze.rst) for LANES = 2. Commit
acc84d0 mended two faults that only LANES = 4 elaborates, an idle slot after
each strip's virtual rows and a latency that a short sink stall lengthened
for the rest of the strip. The LANES = 2 netlists of every revision are
byte-identical before and after (run lanes4-1), and run final-10 rebuilt the
same layout. The tester shifts with both clocks in phase and pulses one
domain's clock in each capture cycle, which is the reason the shift
constraints give for checking no hold between the domains (Specification,
section 13.2).

Rev B1, the B stepping with detail coring, is a functional ECO on rev B's
routed database and is not signed off. Its patch has no legal routing yet
(section "Rev B1").

## Targets and results

Each figure names its run. Run final-10 is the make signoff of commit
59328ea, and its sign-off runs of rev A, rev B and rev C are named after it.

| Target | Specification | Rev A, 1.0416 ns | Rev B, 1.000 ns | Rev C, 0.9091 ns |
|---|---|---|---|---|
| Throughput, frames sent back to back | 2 pixels a cycle, 1.92 Gpixel/s at 960 MHz | 1,814.7 Mpixel/s, 1.89 pixels a cycle, missed (final-10) | 1,890.2 Mpixel/s, missed (final-10) | 2,079.2 Mpixel/s, missed (final-10) |
| Rate within a strip's rows | -- | 1,920.1 Mpixel/s, 2 pixels a cycle (final-10) | 2,000.0 Mpixel/s (final-10) | 2,200.0 Mpixel/s (final-10) |
| Latency, input row y+6 to output row y | 44 cycles or less, fixed | 42 cycles on every beat (final-10) | 42 cycles (final-10) | 42 cycles (final-10) |
| Setup WNS at SS, func / shift | 0 ps or better | +47.1 ps / +569.5 ps (final-10) | +5.5 ps / +569.5 ps (final-10) | +38.0 ps / +570.2 ps (final-10) |
| Setup WNS at FF, func / shift | 0 ps or better | +293.3 ps / +766.0 ps (final-10) | +270.4 ps / +766.0 ps (final-10) | +225.7 ps / +765.3 ps (final-10) |
| Hold WNS at SS, func / shift | 0 ps or better | +30.0 ps / +30.0 ps (final-10) | +30.0 ps / +30.0 ps (final-10) | +27.8 ps / +27.8 ps (final-10) |
| Hold WNS at FF, func / shift | 0 ps or better | +7.6 ps / +7.6 ps (final-10) | +7.6 ps / +7.6 ps (final-10) | +6.5 ps / +6.5 ps (final-10) |
| Port-register skew, core_clk | 5% of the period or 30 ps (sign-off), 30 ps (own check, rev A) | 29.1 ps of 52.1 ps; 29.6 ps (final-10) | 29.1 ps of 50.0 ps (final-10) | 29.1 ps of 45.5 ps (final-10) |
| Clock-pin slew at TT | 60 ps | 39.8 ps (final-10) | 39.8 ps (final-10) | 40.5 ps (final-10) |
| Cells | about 50,000 planned, 100,000 at most | 64,906 after synthesis, 69,056 routed (final-10) | 69,056 (final-10) | 69,050 (final-10) |
| Utilization, cells and macros over the core | 52% at the start | 56.3% of a 237.60 x 118.80 um core (final-10) | 56.3% (final-10) | 56.3% (final-10) |
| SLVT share | 25% of cells at most | 0.07%, 48 cells (final-10) | 0.07%, 48 cells (final-10) | 0.15%, 103 cells (final-10) |
| Static IR drop, VDD / VSS | 3% per rail | 2.33% / 2.29% at 148.5 mW (final-10) | 2.42% / 2.38% at 154.6 mW (final-10) | 2.66% / 2.62% at 169.6 mW (final-10) |
| DRC, LVS, routing | clean | 0 DRC (stock-block rules aside), LVS clean, 0 router markers (final-10) | the same (final-10) | the same (final-10) |
| Instances changed or added by the ECO | 3% a round, 2,072 over a revision's rounds | -- | 0 of 2,072 (final-10) | round 1: 101 (50 resized, 45 Vt swapped, 6 removed, 0 added; 8 moved); total 101 of 2,072 (final-10) |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, goals open (final-10) | SIGNOFF OPEN, 28 passed, goals open (final-10) | SIGNOFF OPEN, 28 passed, goals open (final-10) |

Every path into or out of an SRAM, and the power and IR drop, rest on the
kit's typical-only SRAM views, so those figures are estimates. Power and IR
drop are judged at the macros' Liberty power, about 5.2 mW a register file,
which exceeds the 1.5 mW and 1.0 mW a macro that the specification assumes.
The rates of rev B and rev C are the bench's cycle counts at their periods,
since the bench runs at design.json's rev A period.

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
0x0DDE0101 (Specification, sections 4.5, 6.5 and 8). Its changes to the RTL,
model, case generator and bench are patches in eco/ that make applies to a
copy. eco/revb1_cones.py finds the changed and new registers against rev B's
routed netlist (49 changed, 123 new, run revb1-0) and copies their cones
(1,306 cells, reusing only nets of equal structure), and eco/revb1_patch.tcl
places them on rev B's database and routes only the nets whose pins changed,
holding every other wire (eco/incremental.tcl).

Rev B1 is not signed off, and signoff/pending lists what is open. Its
patched copy passes the design and bench checks of its configuration in CI. Its first whole chain reached the sign-off and failed on the patch's
logic and routing (run revb1-4). The logic and port faults are fixed in the
scripts but not yet signed off. The routing of changed nets among held wires
still leaves 70 checker markers after four sessions (run revb1-5), which
the router itself does not report, so the patch has no legal routed
database. make signoff runs rev B1's steps only with
`SIGNOFF_B1=1`.

## What is closed and what is open

Open, and listed in signoff/pending: the throughput goal of every
revision, and rev B1's sign-off.

Open, and listed in doc/verification.rst: 13 mutant survivors of other draws
than the default, each with the reason no test can see it but not proved
equivalent; the hand-off views have not been read by a chip-level flow; the
TT models are not compared with the block's STA; the reset ports' bound to
their synchronizers has no Liberty arc and comes from the hand-off SDC; the
SRAM branch of the clock tree is balanced at SS alone; LANES = 4 has run only
the lane check, and its hold path from m_axis_tready is not timed; no
capture cycle is simulated.

## What is checked

* `make ci` on every landing: the model's self-checks, `signoff run --only
  lock,design,bench,coverage,mutants` (the twelve bench runs, every drawn
  mutant caught), the four-state Icarus run (tests/xcheck), the lane check at
  LANES 2 and 4 (tests/lanes: latency and data, every strip boundary, and
  sink stalls), the flow through global placement with its constraint and
  supply checks, the scan shift simulation through all 16 chains of the
  globally placed netlist (tests/scan), `signoff run --early`, the floorplan
  and scan target check (scripts/check_targets.tcl), and rev B1's patched
  copy with `signoff run --only design,bench` of its configuration. Two
  lines of these steps run side by side. .ci/run passed on a clean clone of
  commit 59328ea in 17.2 minutes (1,030 s) at eight threads, beside the
  first stages of run final-10, and on a clean clone of commit d2cb5c2 in
  9.2 minutes (551 s) on an otherwise idle machine.
* `make signoff` from a clean checkout (run final-10): synthesis to GDS, the
  repair stage on extracted parasitics, the whole `signoff run` of rev A,
  the flow's routed timing per mode and corner at 1.0416 ns and 1.000 ns, the
  clock arrivals at the port registers and SRAM clock pins
  (scripts/clock_report.tcl), the four-state run, the lane check, the scan
  shift simulation on the final netlist, the target check, the SLVT share
  and utilization (scripts/check_final.tcl); then for rev B and for rev C
  the ECO rounds, the whole `signoff run`, the timing at the revision's
  period and the ECO check (scripts/check_eco.tcl); and the hand-off views of
  the three revisions with their model comparison, as steps side by side.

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
| `make signoff` | everything above and the sign-off runs of rev A, rev B and rev C, as steps side by side (`SIGNOFF_JOBS`, 3 by default); the detailed routes of ECO rounds each reserve their peak memory and start when the routes running leave room for it in the machine's memory (flow/scripts/route_slot.sh, `ROUTE_MEMORY_GB`); every step runs, its log goes to build/steps, and the target fails at the end if any failed. `SIGNOFF_B1=1` adds rev B1's steps, and `SIGNOFF_ARGS=--record` records the figures in runs/signoff.csv |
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
