# TAMWORTH-DDE

TAMWORTH-DDE is the guided-filter detail-enhancement engine of a dual-spectrum
surveillance camera SoC. It reads strips of 14-bit luma on a 64-bit
AXI4-Stream, filters them with a self-guided 7x7 guided filter, maps the
filtered base through a per-frame tone curve, adds back a gained and limited
detail layer, and writes 12-bit luma on a second 64-bit AXI4-Stream, two
pixels a cycle. The visible and thermal streams share the engine, each with
its own settings and curve, programmed over APB4. The block is one flat ASAP7
hardened block, `tamworth_dde`, of about 65,000 cells and 22 kit SRAMs.

![Routed layout of run final-1](runs/final-1.png)

The design is **not signed off**. The RTL, its reference model and bench are
complete, and rev A is routed to GDS at 960 MHz. The first whole sign-off run
(run full-1) passed 26 checks and failed on the static IR drop, the slew of
the unbuffered scan enable net and unbuffered ports; those misses stand in
signoff/pending, and the run with them (run full-2) ends SIGNOFF OPEN. The RTL
is not frozen yet, and rev B has not started.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Throughput | 1,920 Mpixel/s or more at 960 MHz | 1,920.1 Mpixel/s | bench workload, 1d668d0 |
| Latency, input row y+6 to output row y | 44 cycles or less, fixed | 42 cycles on every beat (39 at LANES = 4) | bench workload; tests/lanes, 1d668d0 |
| RTL timing gate (review finding R9) | placed WNS -50 ps or better at 1.000 ns, SS | +99.5 ps | place-2, fb559e6 |
| Rev A timing, routed | 0 ps or better at 1.0416 ns, SS and FF, both modes | setup +53.6 ps, hold +5.9 ps | full-1, cd192ac |
| Port register skew | 30 ps at ASAP7 (sign-off) | 28.0 ps | full-1, cd192ac |
| Clock-pin slew | 60 ps at typical (sign-off) | 51.0 ps | full-1, cd192ac |
| Cells | about 50,000 planned, 100,000 at most | 64,906 after synthesis, 67,447 routed | place-2, final-1 |
| Starting utilization | 52% | 52.1% of a 237.60 x 118.80 um core | place-2, fb559e6 |
| SLVT share | 25% of cells at most | 0.05% (31 cells) | final-1, cd192ac |
| Static IR drop | 3% per rail | 6.07% VDD, 6.42% VSS (open) | full-1, cd192ac |
| DRC, LVS, routing | clean | pass | full-1, cd192ac |
| Rev A sign-off at 960 MHz | SIGNOFF PASS | not yet: ir and electrical open | full-1, cd192ac |
| Rev B at 1.0 GHz within 3% of instances | SIGNOFF PASS | not started | -- |

Every path into or out of an SRAM, and the power and IR drop, rest on the
kit's typical-only SRAM views, so those figures are estimates. The power of run
full-1 is 177 mW, of which 143 mW are the macros: the sign-off command adds the
specification's 1.5 mW a macro to the 5.2 mW that each register file's
Liberty view gives, where the specification assumes 1.5 mW in all, and the
drop follows from that figure.

## What is checked

* `signoff run signoff/tamworth_dde.toml --only lock,design,bench,coverage,mutants`:
  the eleven bench runs pass on the RTL (0.7 s of simulation together), with
  99.5% of lines and 98.6% of branches covered and every drawn mutant caught
  (100% of 30, 100% of 20 in control logic), at commit 1d668d0.
* `signoff run signoff/tamworth_dde.toml --early` on the globally placed
  database: constraints, exceptions and taps pass.
* The project's own checks: the reference model's self-checks and a check
  that the committed cases are current, a four-state Icarus run from an unknown
  state (tests/xcheck), the latency and data check at LANES 2 and 4
  (tests/lanes), a scan shift simulation through all 16 chains of the
  globally placed netlist (tests/scan), and the floorplan and scan target
  check (scripts/check_targets.tcl).
* The whole sign-off run, run full-1 (about 20 minutes), outside CI.

Not run yet: the scan shift simulation on the final netlist, rev B, and the
trial ECO that must close 1.000 ns before rev A's netlist is frozen.

## Building

The flow needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, jq,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, sign-off function checks, own checks, flow through global placement, early sign-off, target check (about 10 minutes) |
| `make place place_reports` | synthesis, floorplan, scan, placement and the placement reports in build/tamworth_dde |
| `make final` | the clock tree, routing and the final database, netlist, SDC and GDS |
| `make signoff` | `make final`, the whole sign-off run and the project's own checks (hours); not yet run end to end from a clean checkout, since run final-1 was made stage by stage |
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
| flow/ | constraints, Yosys and OpenROAD scripts |
| signoff/ | the locked limits and the sign-off configuration |
| runs/ | the run table and the records of the runs that decided something |
