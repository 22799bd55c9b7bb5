#!/bin/bash
# ==============================================================
# run.sh : workload latency and rate at LANES 2 and 4
# ==============================================================

set -euo pipefail

cd "$(dirname "$0")/../.."

# LANES_CASE names another case folder and RTL_DIR a modified copy of
# the RTL. Extra arguments go to both simulations as plusargs, for
# example +latency=N.
build=${LANES_BUILD:-build/lanes}
case_dir=${LANES_CASE:-tests/cases/workload}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$build"

for tool in verilator jq make timeout; do
    command -v "$tool" > /dev/null || { echo "lanes: $tool not found"; echo "LANES FAIL"; exit 1; }
done
for file in design.json sim/kit_cells.mk tests/lanes/lanes_tb.sv \
            $case_dir/settings.hex $case_dir/lengths.hex $case_dir/input.hex $case_dir/output.hex; do
    test -s "$file" || { echo "lanes: $file is missing"; echo "LANES FAIL"; exit 1; }
done

make --no-print-directory -f sim/kit_cells.mk sim-cells > /dev/null
rtl=$(jq -r '.files[]' design.json | sed "s#^rtl/#$rtl_dir/#")

# ==============================================================
# Builds
# ==============================================================

build_lanes() {
    local lanes=$1
    timeout 300 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --x-assign unique --x-initial unique \
        --top-module lanes_tb -GLANES="$lanes" -Mdir "$build/obj$lanes" -o simv -j 4 \
        tests/lanes/lanes_tb.sv $rtl sim/macros/*.v build/sim/asap7_lvt_cells.v \
        > "$build/build$lanes.log" 2>&1
}

build_lanes 2 &
build2=$!
build_lanes 4 &
build4=$!
status=0
wait $build2 || { echo "lanes: LANES = 2 build failed, see $build/build2.log"; status=1; }
wait $build4 || { echo "lanes: LANES = 4 build failed, see $build/build4.log"; status=1; }
if [ $status -ne 0 ]; then
    echo "LANES FAIL"
    exit 1
fi

# ==============================================================
# Runs
# ==============================================================

result=0
for lanes in 2 4; do
    log=$build/lanes$lanes.log
    if timeout 60 "$build/obj$lanes/simv" +case=$case_dir "$@" > "$log" 2>&1 \
        && grep -qx "LANES $lanes PASS" "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        result=1
    fi
    grep -E "^(ERROR|NOTE|FIGURE)" "$log" || true
    echo "LANES $lanes $verdict"
done

if [ $result -eq 0 ]; then
    echo "LANES PASS"
else
    echo "LANES FAIL"
fi
exit $result
