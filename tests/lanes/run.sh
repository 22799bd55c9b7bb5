#!/bin/bash
# ==============================================================
# run.sh : workload latency and rate at LANES 2 and 4
# ==============================================================

set -euo pipefail

cd "$(dirname "$0")/../.."

# LANES_CASE names another case folder for the workload and stall runs,
# LANES_STRIP_CASE one of several strips a frame for the strip run, and
# RTL_DIR a modified copy of the RTL. Extra arguments go to every
# simulation as plusargs, for example +latency=N.
build=${LANES_BUILD:-build/lanes}
case_dir=${LANES_CASE:-tests/cases/workload}
strip_case=${LANES_STRIP_CASE:-tests/cases/narrow}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$build"

for tool in verilator jq make timeout; do
    command -v "$tool" > /dev/null || { echo "lanes: $tool not found"; echo "LANES FAIL"; exit 1; }
done
for file in design.json sim/kit_cells.mk tests/lanes/lanes_tb.sv; do
    test -s "$file" || { echo "lanes: $file is missing"; echo "LANES FAIL"; exit 1; }
done
for folder in $case_dir $strip_case; do
    for file in settings.hex lengths.hex input.hex output.hex; do
        test -s "$folder/$file" || { echo "lanes: $folder/$file is missing"; echo "LANES FAIL"; exit 1; }
    done
done

make --no-print-directory -f sim/kit_cells.mk sim-cells > /dev/null
rtl=$(jq -r '.files[]' design.json | sed "s#^rtl/#$rtl_dir/#")

# ==============================================================
# Builds
# ==============================================================

# Two builds of two threads each keep the script on four threads
build_lanes() {
    local lanes=$1
    timeout 300 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --x-assign unique --x-initial unique \
        --top-module lanes_tb -GLANES="$lanes" -Mdir "$build/obj$lanes" -o simv -j 2 \
        tests/lanes/lanes_tb.sv $rtl sim/macros/*.v build/sim/asap7_lvt_cells.v \
        > "$build/build$lanes.log" 2>&1
}

build_lanes 2 &
build2=$!
build_lanes 4 &
build4=$!
built2=1
built4=1
wait $build2 || { echo "lanes: LANES = 2 build failed, see $build/build2.log"; built2=0; }
wait $build4 || { echo "lanes: LANES = 4 build failed, see $build/build4.log"; built4=0; }

# ==============================================================
# Runs
# ==============================================================

# Name, then plusargs. The workload run is the check without stalls;
# the strip run needs several strips a frame and a sink that never
# stalls; the stall runs need an output row 2 in frame 0's first strip.
runs=(
    "workload|+case=$case_dir"
    "strips|+case=$strip_case +strip_check"
    "stall_one|+case=$case_dir +stall_row=2 +stall_cycles=1"
    "stall_two|+case=$case_dir +stall_row=2 +stall_cycles=2"
    "stall_long|+case=$case_dir +stall_row=2 +stall_cycles=8"
    "stall_every|+case=$case_dir +stall_every=2 +stall_cycles=1"
)

result=0
for lanes in 2 4; do
    built=$built2
    [ "$lanes" = 4 ] && built=$built4
    for run in "${runs[@]}"; do
        name=${run%%|*}
        read -r -a plusargs <<< "${run#*|}"
        log=$build/lanes${lanes}_$name.log
        [ "$name" = workload ] && log=$build/lanes$lanes.log
        rm -f "$log"

        # Verdict only from a finished run's own pass line
        if [ "$built" = 1 ] \
            && timeout 60 "$build/obj$lanes/simv" "${plusargs[@]}" "$@" > "$log" 2>&1 \
            && grep -qx "LANES $lanes PASS" "$log"; then
            verdict=PASS
        else
            verdict=FAIL
            result=1
        fi

        # The workload run prints its figures as before, the others their
        # errors and their own summary
        if [ "$name" = workload ]; then
            grep -sE "^(ERROR|NOTE|FIGURE)" "$log" || true
            echo "LANES $lanes $verdict"
        else
            grep -sE "^(ERROR|NOTE: strip boundaries|NOTE: sink stalls:)" "$log" || true
            echo "LANES $lanes ${plusargs[*]#+} $verdict"
        fi
    done
done

if [ $result -eq 0 ]; then
    echo "LANES PASS"
else
    echo "LANES FAIL"
fi
exit $result
