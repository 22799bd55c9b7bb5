# ==============================================================
# ci_check.tcl : constraint, macro and supply checks after placement
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl

# One mode a session; macros and supplies are checked with func
set mode     $::env(CHECK_MODE)
set stage    $::env(CHECK_STAGE)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

read_stage $stage slow
apply_wire_rules

# ==============================================================
# Constraints
# ==============================================================

# A pattern that matches nothing stops read_constraints
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
if {[catch {read_constraints $sdc} message]} {
    fail "$mode constraints: $message"
} else {
    set unconstrained $build_dir/reports/ci_unconstrained_$mode.txt
    check_setup -verbose -unconstrained_endpoints > $unconstrained
    set file [open $unconstrained]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        fail "$mode constraints leave endpoints unconstrained or unclocked, see $unconstrained"
    }
}

if {$mode eq "func"} {

    # ==========================================================
    # Macros
    # ==========================================================

    set core [[block] getCoreArea]
    set site_width [expr {[dbu 0.054]}]
    set track_step [expr {[dbu 0.048]}]
    set macros [macro_instances]
    if {[llength $macros] == 0} {
        fail "no macros found"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0 || $y % $track_step != 0} {
            fail "macro $name is off the site grid or the M4 track pitch"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            fail "macro $name has orientation [$inst getOrient]"
        }
    }
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set a [[lindex $macros $first] getBBox]
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set b [[lindex $macros $second] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
            }
        }
    }

    # ==========================================================
    # Supplies
    # ==========================================================

    # Cells are not legalized yet, so the grid is judged with its
    # macros and taps, and each cell by its supply connections below.
    foreach net_name [list $supply_net $ground_net] {
        set errors $build_dir/reports/ci_grid_$net_name.txt
        if {[catch {check_power_grid -net $net_name -floorplanning -error_file $errors} message]} {
            fail "power grid $net_name: $message"
        }
    }

    set unconnected 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set expected [expr {$type eq "POWER" ? $supply_net : $ground_net}]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                incr unconnected
                if {$unconnected <= 20} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
            }
        }
    }
    if {$unconnected > 20} {
        fail "$unconnected supply pins are unconnected in all"
    }
}

# ==============================================================
# Verdict
# ==============================================================

set report [open $build_dir/reports/ci_check_$mode.txt w]
foreach message $failures {
    puts $report "FAIL: $message"
}
puts $report "ci flow check, $mode: [llength $failures] failed"
close $report
puts "ci flow check, $mode: [llength $failures] failed"
if {[llength $failures] > 0} {
    exit 1
}
