# ==============================================================
# revc_round_2.tcl : rev C round 2, Vt swaps on extracted parasitics
# ==============================================================

set eco_round revc_round_2
source [file normalize eco/rounds.tcl]

# ==============================================================
# Endpoints left by round 1
# ==============================================================

# Round 1 repaired on global-route estimates. What its own extraction
# still shows under 5 ps of setup slack takes SLVT swaps here, which
# leave the placement and wires of round 1 as they are.
set swapped [swap_on_extracted 5 8]
puts $eco_report [format "  %-26s %10d" "Vt swaps" [llength $swapped]]
foreach entry $swapped {
    puts $eco_report [format "    %-48s %s -> %s" {*}$entry]
}

close_round
