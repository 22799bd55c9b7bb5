#!/bin/bash
# ==============================================================
# run.sh : scan shift simulation of a tamworth_dde netlist
# ==============================================================

set -euo pipefail
export LC_ALL=C

cd "$(dirname "$0")/../.."

# NETLIST names a Verilog netlist and NETLIST_ODB a stage database to
# write one from. Without either, the final netlist is taken.
build=${SCAN_BUILD:-build/scan}
report=${SCAN_REPORT:-build/tamworth_dde/reports/scan_chains.txt}
final_netlist=build/tamworth_dde/6_final.v
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_verilog=$flow_home/platforms/asap7/verilog/stdcell
kit_lef=$flow_home/platforms/asap7/lef
chains=16
window=128

fail() {
    echo "scan: $*"
    echo "SCAN FAIL"
    exit 1
}

for tool in iverilog vvp awk sed sort timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in tests/scan/scan_tb.v tests/scan/write_netlist.tcl sim/macros/*.v "$report"; do
    test -s "$file" || fail "$file is missing"
done
mkdir -p "$build"

# ==============================================================
# Netlist
# ==============================================================

if [ -n "${NETLIST:-}" ] && [ -n "${NETLIST_ODB:-}" ]; then
    fail "give NETLIST or NETLIST_ODB, not both"
elif [ -n "${NETLIST:-}" ]; then
    netlist=$NETLIST
elif [ -n "${NETLIST_ODB:-}" ]; then
    test -s "$NETLIST_ODB" || fail "$NETLIST_ODB is missing"
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$build/$(basename "$NETLIST_ODB" .odb).v
    rm -f "$netlist"
    SCAN_ODB=$NETLIST_ODB SCAN_NETLIST=$netlist \
        timeout 300 openroad -no_init -no_splash -threads 1 -exit tests/scan/write_netlist.tcl \
        > "$build/write_netlist.log" 2>&1 || fail "openroad could not write $netlist, see $build/write_netlist.log"
else
    netlist=$final_netlist
fi
test -s "$netlist" || fail "netlist $netlist is missing (NETLIST_ODB=build/tamworth_dde/3_place.odb writes one from a database)"
grep -q "^module tamworth_dde\b" "$netlist" || fail "$netlist holds no module tamworth_dde"
echo "scan: netlist $netlist"

# ==============================================================
# Cell models
# ==============================================================

# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so their models are renamed copies. The flop and latch
# outputs get 20 ps of delay. Every other cell and the clock tree have
# zero delay here, so without it a shifted bit and the clock edge that
# must not take it would reach a flop in the same time step, in an
# order that the simulator does not define.
#
# The specify blocks and the gates that only feed their conditions are
# dropped, which halves the run time. The flop models clock and sample
# delayed_ copies of their inputs, which only some Icarus releases
# connect through $setuphold, so each copy is wired to its input here.
# Implicit nets are off in the models, so a function gate that used a
# dropped net would stop the compile.
models=$build/cells
rm -rf "$models"
mkdir -p "$models"
kit_files=$(ls "$kit_verilog"/asap7sc7p5t_*_RVT_*.v 2> /dev/null) || fail "no cell models in $kit_verilog"
for vt in L SL; do
    for source in $kit_files; do
        target=$models/$(basename "$source" | sed "s/_RVT_/_${vt}VT_/")
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.02) (\2, \3);/' "$source" \
            | awk 'BEGIN { print "`default_nettype none" }
                   /^[ \t]*\/\/ Timing/ { skip = 1 }
                   $1 == "endmodule" { skip = 0 }
                   skip { next }
                   /^[ \t]*wire[ \t]+delayed_/ && !/__bar/ {
                       line = $0
                       sub(/^[ \t]*wire[ \t]+/, "", line)
                       sub(/[ \t]*;.*/, "", line)
                       count = split(line, names, /[ \t]*,[ \t]*/)
                       for (i = 1; i <= count; i++) {
                           input = names[i]
                           sub(/^delayed_/, "", input)
                           print "\twire " names[i] " = " input ";"
                       }
                       next
                   }
                   { print }
                   END { print "`default_nettype wire" }' > "$target"
    done
done
sequential=$(ls "$models"/asap7sc7p5t_SEQ_LVT_*.v)
grep -q "buf #(0.02) (QN, int_fwire_IQN);" $sequential \
    || fail "no flop output found to delay in $sequential"
grep -q "wire delayed_CLK = CLK;" $sequential \
    || fail "no delayed clock found to wire in $sequential"
! grep -q "specify" "$models"/asap7sc7p5t_*.v \
    || fail "a specify block is left in the cell models"

# Tap, filler and decap cells have supply pins only, so they get empty
# modules, taken from the cell LEFs.
for vt in L SL; do
    lef=$(ls "$kit_lef"/asap7sc7p5t_28_${vt}_1x_*.lef 2> /dev/null | head -1)
    test -n "$lef" || fail "no ${vt} cell LEF in $kit_lef"
    awk '$1 == "MACRO" { name = $2; signal = 0 }
         $1 == "PIN" && $2 != "VDD" && $2 != "VSS" { signal = 1 }
         $1 == "END" && $2 == name && name != "" { if (!signal) print "module " name ";\nendmodule"; name = "" }' \
        "$lef" > "$models/physical_${vt}.v"
done

# Every master of the netlist needs a model
awk '$1 !~ /^(module|input|output|inout|wire|reg|assign|endmodule)$/ &&
     match($0, /^[ \t]+[A-Za-z_][A-Za-z0-9_$]*[ \t]+\\?[^ \t(]+[ \t]*\(/) { print $1 }' "$netlist" \
    | sort -u > "$build/masters.txt"
cat "$models"/*.v sim/macros/*.v "$netlist" \
    | awk '$1 == "module" { sub(/[ \t(;].*/, "", $2); print $2 }' | sort -u > "$build/models.txt"
missing=$(comm -23 "$build/masters.txt" "$build/models.txt" | tr '\n' ' ')
test -z "$missing" || fail "no model for $missing"

# ==============================================================
# Expected chains
# ==============================================================

# The stitching report lists "chain instance" for every scan flop in
# chain order, and the netlist must hold exactly those flops.
awk -v chains=$chains '$1 ~ /^[0-9]+$/ && $1 < chains { count[$1]++ }
     END { for (chain = 0; chain < chains; chain++) print chain, count[chain] + 0 }' \
    "$report" > "$build/chain_lengths.txt"
awk '$1 ~ /^[0-9]+$/ { print $2 }' "$report" | sort > "$build/report_flops.txt"
awk '$1 ~ /^SDF[HL]x[0-9]+_ASAP7_75t_S?L$/ { name = $2; sub(/^\\/, "", name); print name }' "$netlist" \
    | sort > "$build/netlist_flops.txt"
only_report=$(comm -23 "$build/report_flops.txt" "$build/netlist_flops.txt" | wc -l)
only_netlist=$(comm -13 "$build/report_flops.txt" "$build/netlist_flops.txt" | wc -l)
if [ "$only_report" -ne 0 ] || [ "$only_netlist" -ne 0 ]; then
    fail "$only_report flops of $report are no scan flops in the netlist, and $only_netlist scan flops of the netlist are in no chain"
fi
longest=$(awk '$2 > longest { longest = $2 } END { print longest + 0 }' "$build/chain_lengths.txt")
test "$longest" -gt 0 || fail "$report lists no chain"
shifts=$((longest + 2 * window))
echo "scan: $(wc -l < "$build/report_flops.txt") scan flops in $chains chains, $shifts shifts"

# ==============================================================
# Simulation
# ==============================================================

rm -f "$build/scan.vvp" "$build/scan.log"
timeout 600 iverilog -g2012 -s scan_tb -o "$build/scan.vvp" \
    -P scan_tb.SHIFTS=$shifts -P scan_tb.WINDOW=$window \
    tests/scan/scan_tb.v "$netlist" sim/macros/*.v "$models"/*.v \
    > "$build/compile.log" 2>&1 || fail "iverilog failed, see $build/compile.log"

timeout 900 vvp -n "$build/scan.vvp" +lengths="$build/chain_lengths.txt" > "$build/scan.log" 2>&1 \
    || fail "vvp failed or ran out of time, see $build/scan.log"
grep -v '\$finish called' "$build/scan.log"

grep -qx "SCAN PASS" "$build/scan.log"
