# ==============================================================
# handoff_compare.tcl : port figures of the models or of the block
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl

# One mode and corner a session, on one side: the max and min models in
# a wrapper, or the block's own STA. Each side writes the same figures
# of every port, and handoff_compare.py sets the two against each other.
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set side        $::env(HANDOFF_COMPARE_SIDE)
set code        [string tolower [dict get $corner_code $corner]]
set handoff_dir $build_dir/handoff
set stem        ${design}_${mode}_$code
if {$side ni {model block}} {
    error "HANDOFF_COMPARE_SIDE must be model or block, not '$side'"
}

# HANDOFF_COMPARE_MODELS names another folder of models, and
# HANDOFF_COMPARE_FIGURES another figure file, for the comparison's own
# test on a model with a shifted arc
set model_dir    $handoff_dir
set figure_file  $build_dir/reports/compare_${mode}_${code}_$side.txt
if {[info exists ::env(HANDOFF_COMPARE_MODELS)] && $::env(HANDOFF_COMPARE_MODELS) ne ""} {
    set model_dir $::env(HANDOFF_COMPARE_MODELS)
}
if {[info exists ::env(HANDOFF_COMPARE_FIGURES)] && $::env(HANDOFF_COMPARE_FIGURES) ne ""} {
    set figure_file $::env(HANDOFF_COMPARE_FIGURES)
}

# Both sides time the ports alike: no delay outside them, no driver,
# 10 fF on each output, no derate, propagated clocks. Each figure is in
# ps from the clock edge at the port, worked back from the slack with
# the mode's uncertainties, which the model side sets and the block
# side reads from the mode's constraints.
set setup_uncertainty 30.0
set hold_uncertainty  8.0
set port_load         10.0

# ==============================================================
# Figures
# ==============================================================

# The worst path ends of a search: the worst that a check ends (setup,
# hold, recovery, removal, gating or an output delay), and apart from
# it the worst that set_max_delay or set_min_delay bounds, since a
# Liberty model carries no such bound. Each is a slack in ps, or empty
# where there is none.
proc worst_ends {args} {
    set check {}
    set bound {}
    foreach end [find_timing_paths {*}$args -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {[sta::PathEnd_is_path_delay $end]} {
            if {$bound eq "" || $slack < $bound} {
                set bound $slack
            }
        } elseif {$check eq "" || $slack < $check} {
            set check $slack
        }
    }
    return [list $check $bound]
}

# The figure lines of one search. Setup and the latest arrivals are
# worked back from the next edge less the setup uncertainty, hold and
# the earliest from the same edge plus the hold uncertainty; a bound
# by set_max_delay or set_min_delay is given as its slack.
proc figure_lines {file port clock figure period args} {
    lassign [worst_ends {*}$args] check bound
    if {$check eq ""} {
        set value -
    } else {
        switch -- $figure {
            setup - out_max - comb_max { set value [expr {$period - $::setup_uncertainty - $check}] }
            hold                       { set value [expr {-$check - $::hold_uncertainty}] }
            out_min - comb_min         { set value [expr {$check + $::hold_uncertainty}] }
            default                    { error "no figure $figure" }
        }
        set value [format %.2f $value]
    }
    puts $file [format "figure %-18s %-13s %-10s %10s" $port $clock $figure $value]
    if {$bound ne ""} {
        set kind [expr {$figure in {setup out_max comb_max} ? "max_delay" : "min_delay"}]
        puts $file [format "figure %-18s %-13s %-10s %10.2f" $port $clock $kind $bound]
    }
}

# Every input is set on each clock in turn, so the inputs of the other
# domain reach its registers across two clocks whose periods have no
# common multiple that the timer finds. Those paths end at no figure,
# and the warning that each one raises is left out of the log.
suppress_message STA 1010

# Setup and hold of each input against each clock's registers, the
# latest and earliest clock-to-output of each output from each clock's
# registers, and the latest and earliest path from any input to each
# output. Combinational paths are timed against a virtual clock of
# their own, so that no register path mixes with them.
proc port_figures {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs  {}
    foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
        if {$port ni $clock_ports} {
            lappend inputs $port
        }
    }
    set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
    set clocks  [lsort [lmap clock [all_clocks] {get_name $clock}]]
    foreach clock $clocks {
        puts $file [format "clock %s %.1f" $clock [get_property [get_clocks $clock] period]]
    }
    puts $file "ports [llength $inputs] inputs [llength $outputs] outputs"

    foreach clock $clocks {
        set period [get_property [get_clocks $clock] period]

        set_input_delay 0 -clock $clock [get_ports $inputs]
        foreach port $inputs {
            figure_lines $file $port $clock setup $period \
                -from [get_ports $port] -to [get_clocks $clock] -path_delay max
            figure_lines $file $port $clock hold $period \
                -from [get_ports $port] -to [get_clocks $clock] -path_delay min
        }
        unset_input_delay -clock $clock [get_ports $inputs]

        set_output_delay 0 -clock $clock [get_ports $outputs]
        foreach port $outputs {
            figure_lines $file $port $clock out_max $period \
                -from [get_clocks $clock] -to [get_ports $port] -path_delay max
            figure_lines $file $port $clock out_min $period \
                -from [get_clocks $clock] -to [get_ports $port] -path_delay min
        }
        unset_output_delay -clock $clock [get_ports $outputs]
    }

    set period 10000.0
    create_clock -name compare_ports -period $period
    set_clock_uncertainty -setup $::setup_uncertainty [get_clocks compare_ports]
    set_clock_uncertainty -hold  $::hold_uncertainty  [get_clocks compare_ports]
    set_input_delay  0 -clock compare_ports [get_ports $inputs]
    set_output_delay 0 -clock compare_ports [get_ports $outputs]
    foreach port $outputs {
        figure_lines $file $port inputs comb_max $period \
            -from [get_clocks compare_ports] -to [get_ports $port] -path_delay max
        figure_lines $file $port inputs comb_min $period \
            -from [get_clocks compare_ports] -to [get_ports $port] -path_delay min
    }
}

# ==============================================================
# Model side
# ==============================================================

# The models stand in a wrapper of their own, the max view for setup
# and the latest arrivals and the min view for hold and the earliest,
# as a chip reads them. Clocks are propagated, so each arc counts from
# the clock port with the block's insertion delay inside; with ideal
# clocks OpenSTA takes that delay out again.
if {$side eq "model"} {
    set max_model $model_dir/${stem}_max.lib
    set min_model $model_dir/${stem}_min.lib

    # The wrapper declares the block's ports as the logic netlist does
    set file [open $handoff_dir/$design.v]
    set declarations {}
    set names {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+\s+[A-Za-z0-9_\\])} $line] && [llength $names] > 0} {
            break
        }
    }
    close $file
    if {[llength $names] == 0} {
        error "the netlist $handoff_dir/$design.v declares no ports"
    }
    set wrapper [file rootname $figure_file]_wrapper.v
    set file [open $wrapper w]
    puts $file "module compare_wrapper ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file

    read_lef     $tech_lef
    read_lef     $handoff_dir/$design.lef
    read_liberty -max $max_model
    read_liberty -min $min_model
    read_verilog $wrapper
    link_design  compare_wrapper

    # The mode's clocks: core_clk at the revision's period in func, and
    # both clocks at 10 ns in shift. The block side reads its own, and
    # handoff_compare.py holds the two alike.
    set core_period 10000.0
    if {$mode eq "func"} {
        set core_period $::env(CORE_PERIOD_PS)
    }
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name apb_pclk -period 10000.0      [get_ports apb_pclk]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
    set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]
    set_load $port_load [all_outputs]
    set source "$max_model, $min_model"
}

# ==============================================================
# Block side
# ==============================================================

# The block reads its mode constraints as the models were written from
# them, without drivers, port delays and port loads. The output load is
# set before the parasitics are read, since a load set after them is
# timed wrongly until they are read again.
if {$side eq "block"} {
    read_stage 6_final $corner
    apply_wire_rules
    set ::clock_tree_built 1
    set ::model_mode_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
    set ::model_ignored  {set_driving_cell set_input_delay set_output_delay set_load}
    read_constraints $flow_dir/constraints/${design}_model.sdc
    set_load $port_load [all_outputs]
    read_spef $handoff_dir/$design.spef
    unset_timing_derate
    set source "$build_dir/6_final.odb, $handoff_dir/$design.spef"
}

file mkdir [file dirname $figure_file]
set file [open $figure_file.tmp w]
puts $file "side $side mode $mode corner $code"
puts $file "source $source"
port_figures $file
puts $file "end"
close $file
file rename -force $figure_file.tmp $figure_file
