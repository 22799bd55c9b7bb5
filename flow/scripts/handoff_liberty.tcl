# ==============================================================
# handoff_liberty.tcl : max and min timing models of one mode and corner
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl

# One session for each corner: with several loaded, the fast model got
# the slow clock-to-output. The SRAMs have only their typical view,
# which every corner reads.
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set code        [string tolower [dict get $corner_code $corner]]
set handoff_dir $build_dir/handoff
set stem        ${design}_${mode}_$code

read_stage 6_final $corner
apply_wire_rules
set ::clock_tree_built 1

# write_timing_model sets port delays, port loads and derates aside
# while it works. The session reads the mode without the first two, so
# that the figures taken after the model see the block as the model
# did; the model itself is the same either way.
set ::model_mode_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set ::model_ignored  {set_driving_cell set_input_delay set_output_delay set_load}
read_constraints $flow_dir/constraints/${design}_model.sdc
read_spef $handoff_dir/$design.spef

# ==============================================================
# Max view
# ==============================================================

# The writer keeps the latest arrival of each output alone, so its
# model is the max view: setup, hold, and the latest clock-to-output
# and input-to-output. The chip's own constraints supply port delays,
# port loads and derates.
set max_model $handoff_dir/${stem}_max.lib
set min_model $handoff_dir/${stem}_min.lib
write_timing_model -library_name ${stem}_max -cell_name $design $max_model.tmp
unset_timing_derate

set file [open $max_model.tmp]
set text [read $file]
close $file
file delete $max_model.tmp

# write_timing_model gives VDD and VSS as plain input pins. They become
# pg_pins at the library's nominal voltage, as the abstract has them.
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set maps "  voltage_map ($supply_net, $voltage);\n  voltage_map ($ground_net, 0.0);\n"
set count 0
incr count [regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps" text]
foreach {net type} [list $supply_net primary_power $ground_net primary_ground] {
    set pg "pg_pin ($net) {\n      pg_type : $type;\n      voltage_name : $net;\n    }"
    incr count [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text $pg text]
}
if {$count != 3} {
    error "the model $max_model has no plain $supply_net and $ground_net pins to convert"
}

# ==============================================================
# Block figures
# ==============================================================

# Earliest and latest arrival at an output, in ps, of one output
# transition, from the edge of a clock or from an input port held at
# time 0. The derates are off and the ports carry no load, as for the
# writer, so the latest is the writer's own figure.
proc output_arrival {from to rf min_max} {
    if {[llength [get_clocks -quiet $from]] == 1} {
        set start [get_clocks $from]
    } else {
        set start [get_ports $from]
    }
    set ends [find_timing_paths -from $start -${rf}_to [get_ports $to] \
        -path_delay $min_max -unconstrained]
    if {[llength $ends] != 1} {
        error "[llength $ends] paths from $from to $to ($rf, $min_max), where one was expected"
    }
    return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

# An arc's clock is the clock whose source is its related pin
proc pin_clock {pin} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $pin} {
                return [get_name $clock]
            }
        }
    }
    return ""
}

# The searches below also visit the crossings between core_clk and
# apb_pclk, whose periods have no common multiple that the timer finds.
# The min view takes arrivals alone, which do not depend on them, and
# the warning that each one raises is left out of the log.
suppress_message STA 1010

# Linear interpolation of a one-axis table, and extrapolation beyond
# its first or last two points, as the timer does
proc table_value {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ==============================================================
# Min view
# ==============================================================

# The min view is the max view with each clocked and combinational
# output arc moved to the block's earliest arrival: each delay table
# shifts by the earliest less the latest arrival of its transition.
# The latest must equal the max table at the output's own load, which
# is where the writer anchored it, so a figure taken under other
# conditions than the writer's stops the session. Setup and hold arcs
# and the clock tree paths stay as they are.
set lines    {}
set arcs     0
set tables   0
set pin      ""
set load     0.0
set related  ""
set type     ""
set table    ""
set index    {}
set shifts   {}
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set load 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+);} $line -> value]} {
        set load $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type    ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+);} $line -> type]} {
        if {$type in {rising_edge combinational}} {
            incr arcs
        }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
        set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> values]} {
        set index [split [string map {" " ""} $values] ,]
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]
              && $type in {rising_edge combinational} && $table in {cell_rise cell_fall}} {
        set rf      [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set values  [split [string map {" " ""} $values] ,]
        if {$type eq "rising_edge"} {
            set from [pin_clock $related]
            if {$from eq ""} {
                error "the clocked arc of $pin names $related, which is no clock's source"
            }
        } else {
            set from $related
        }
        set early [output_arrival $from $pin $rf min]
        set late  [output_arrival $from $pin $rf max]
        if {[llength $values] == 1} {
            set table_late [lindex $values 0]
        } elseif {[llength $index] == [llength $values]} {
            set table_late [table_value $index $values $load]
        } else {
            error "the $table table of $related to $pin has [llength $values] values on [llength $index] loads"
        }
        if {abs($table_late - $late) > 0.1} {
            error [format "%s to %s (%s): latest arrival %.2f ps, max table %.2f ps at %.4f fF" \
                $related $pin $rf $late $table_late $load]
        }
        if {$early > $late + 0.01} {
            error [format "%s to %s (%s): earliest arrival %.2f ps after the latest, %.2f ps" \
                $related $pin $rf $early $late]
        }
        set shift [expr {$early - $late}]
        set line  $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
        lappend shifts [list $pin $related $rf $shift]
        incr tables
    }
    lappend lines $line
}

# Each clocked or combinational arc has a rise and a fall table
if {$arcs == 0 || $tables != 2 * $arcs} {
    error "the max view has $arcs output arcs and $tables delay tables, where each arc has two"
}
set min_text [join $lines \n]
if {[regsub "library \\(${stem}_max\\)" $min_text "library (${stem}_min)" min_text] != 1} {
    error "the max view does not name its library ${stem}_max"
}

# Each view says what it holds, for a reader who opens one alone
set count 0
incr count [regsub {comment\s*:\s*"";} $text \
    "comment : \"max view: setup, hold, latest clock-to-output and input-to-output; read with read_liberty -max\";" text]
incr count [regsub {comment\s*:\s*"";} $min_text \
    "comment : \"min view: hold and earliest clock-to-output and input-to-output; read with read_liberty -min\";" min_text]
if {$count != 2} {
    error "the models have no comment attribute to fill"
}

foreach {model model_text} [list $max_model $text $min_model $min_text] {
    set file [open $model w]
    puts -nonewline $file $model_text
    close $file
}

# The shifts, largest first, in the session log
puts "$arcs output arcs moved to the earliest arrival in $min_model"
foreach shift [lsort -real -index 3 $shifts] {
    puts [format "  %-22s from %-14s %-4s %8.1f ps" {*}$shift]
}
