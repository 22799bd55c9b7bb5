# ==============================================================
# revc_round_1.tcl : rev C round 1, setup repair at 1.1 GHz
# ==============================================================

set eco_round revc_round_1
source [file normalize eco/rounds.tcl]

# ==============================================================
# Histogram writes
# ==============================================================

# The write data of both histogram macros passes up to six hold cells,
# put in at rev A's hold repair for the late SRAM clock at the fast
# corner. They give back their delay down to 10 ps of hold slack there.
set traded [trade_hold_cells 10]
puts $eco_report [format "  %-26s %10d" "hold cells traded" [llength $traded]]
foreach entry $traded {
    puts $eco_report [format "    %-40s %s -> %s" {*}$entry]
}
set left [failing_setup]
puts $eco_report [format "  %-26s %10d" "failing setup endpoints" [llength $left]]
puts $eco_report [format "  %-26s %10.1f ps" "worst setup slack" [path_slack [lindex $left 0]]]

# ==============================================================
# Every class
# ==============================================================

# The window sums of both box sums, the coefficient input and the
# output stream wait on BUFx2 trees under wide register fanouts, and
# the histogram's count increment is a chain of OR gates. Sizing and
# Vt swaps reach 20 ps of margin on the global-route estimates.
repair_on_global_routes 20 5

route_changes
close_round
