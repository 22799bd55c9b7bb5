#!/bin/bash
# ==============================================================
# run.sh : four-state reset check of tamworth_dde in Icarus
# ==============================================================

set -euo pipefail

cd "$(dirname "$0")/../.."

# RTL_DIR lets the check run on a modified copy of the RTL.
rtl_dir=${RTL_DIR:-rtl}
build=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$build"

make --no-print-directory -f sim/kit_cells.mk sim-cells > /dev/null
files=$(jq -r '.files[]' design.json | sed "s#^rtl/#$rtl_dir/#")

iverilog -g2012 -s tamworth_dde_xcheck_tb -o "$build/xcheck.vvp" \
    tests/xcheck/tamworth_dde_xcheck_tb.v $files sim/macros/*.v build/sim/asap7_lvt_cells.v
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"

grep -qx "XCHECK PASS" "$build/xcheck.log"
