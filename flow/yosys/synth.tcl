# ==============================================================
# synth.tcl : LVT synthesis of the block to a flat netlist
# ==============================================================

yosys -import

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl

set top       $::env(DESIGN_TOP)
set out_dir   $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
set threads   $::env(THREADS)
set work_dir  $out_dir/synth

file mkdir $work_dir $out_dir/reports

# ==============================================================
# Libraries
# ==============================================================

# ABC reads plain Liberty, so the gzipped views are unpacked once
set map_libs {}
foreach lib [kit_libs L slow] {
    set plain $work_dir/[file tail $lib]
    if {[file extension $lib] eq ".gz"} {
        set plain [file rootname $plain]
        exec zcat $lib > $plain
    } else {
        file copy -force $lib $plain
    }
    lappend map_libs $plain
}

set lib_args {}
foreach lib $map_libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

foreach lib $map_libs {
    read_liberty -lib -overwrite $lib
}
foreach lib $macro_libs {
    read_liberty -lib $lib
}

# ==============================================================
# Read and elaborate
# ==============================================================

plugin -i slang
read_slang -j $threads --keep-hierarchy --top $top {*}$rtl_files
hierarchy -check -top $top

# Synchronizer instances, which the scan swap leaves out of the chains.
# The reader names each module copy after its instance path.
select -write $work_dir/sync_objects.txt {dde_sync$*} {dde_reset_sync$*}
set file [open $work_dir/sync_objects.txt]
set paths {}
foreach line [split [read $file] "\n"] {
    if {[regexp "^\[^/\]*\\\$$top\\.(\[^/\]+)/" $line -> path]} {
        lappend paths $path
    }
}
close $file
set file [open $work_dir/sync_instances.txt w]
puts $file [join [lsort -unique $paths] "\n"]
close $file

# Units stay modules until mapping is done, so that every cell name
# carries its unit and the floorplan can size the unit columns.
keep_hierarchy $top/t:* %M

# ==============================================================
# Coarse synthesis
# ==============================================================

set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

synth -flatten -top $top -booth -noabc -extra-map $extra_map -run :check

# Registers take the name of the signal they drive
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# ==============================================================
# Technology mapping
# ==============================================================

dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Port load of four buffer inputs
set constraints $work_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $buffer_cell 0]"
puts $file "set_load 3.9"
close $file

# The default ABC script runs dc2, which turns the Kogge-Stone carry trees
# into ripple chains, and its -D target lets paths grow to the full period.
# This script maps for minimum delay and sizes without a delay target.
set abc_script $work_dir/abc.script
set file [open $abc_script w]
puts $file "strash"
puts $file "&get -n"
puts $file "&st"
puts $file "&dch"
puts $file "&nf -p"
puts $file "&put"
puts $file "buffer"
puts $file "upsize"
puts $file "dnsize"
puts $file "stime -p"
close $file

abc -script $abc_script -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# ==============================================================
# Reports
# ==============================================================

tee -o $out_dir/reports/synth_units.txt stat {*}$lib_args

# ==============================================================
# Flat netlist
# ==============================================================

# Mapped cells get public names first, so that flattening keeps the unit
# path in front of every cell.
yosys rename -enumerate -pattern g% t:* n:\$* %i
setattr -mod -unset keep_hierarchy
flatten

delete t:\$scopeinfo
opt_clean -purge

tee -o $out_dir/reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $work_dir/synth_flat_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# ==============================================================
# Cell summary
# ==============================================================

proc cell_class {name} {
    foreach {class pattern} {
        macro        {fake*}
        flop         {DFF* SDF* DHL* DLL*}
        clock_gate   {ICG*}
        buffer       {BUF* INV* HB*}
        tie          {TIE*}
    } {
        foreach glob $pattern {
            if {[string match $glob $name]} {
                return $class
            }
        }
    }
    return logic
}

proc dict_value {values key} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return 0
}

set totals [dict create]
set file [open $work_dir/synth_flat_stat.txt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\S+|fake\S+)$} $line -> count area name]} {
        if {$area eq "-"} {
            set area 0
        }
        set class [cell_class $name]
        dict incr totals $class,count $count
        dict set totals $class,area [expr {[dict_value $totals $class,area] + $area}]
    }
}
close $file

set report [open $out_dir/reports/synth_stat.txt w]
puts $report "Synthesis of $top at SS LVT, delay-optimal ABC mapping\n"
puts $report [format "%-12s %8s %12s" class cells area_um2]
set cells 0
set area 0.0
foreach class {logic buffer flop clock_gate tie} {
    set count [dict_value $totals $class,count]
    set class_area [dict_value $totals $class,area]
    puts $report [format "%-12s %8d %12.1f" $class $count $class_area]
    incr cells $count
    set area [expr {$area + $class_area}]
}
puts $report [format "%-12s %8d %12.1f" total $cells $area]
puts $report [format "%-12s %8d %12s" macro [dict_value $totals macro,count] "(from LEF)"]

puts $report "\nArea by unit, before flattening\n"
set file [open $out_dir/reports/synth_units.txt]
foreach line [split [read $file] "\n"] {
    if {[regexp {Chip area for module '\\([^']+)': (\S+)} $line -> module unit_area]} {
        regsub {^[^$]*\$} $module "" module
        puts $report [format "%-40s %12.1f" $module $unit_area]
    }
}
close $file
close $report
