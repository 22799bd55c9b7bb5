# ==============================================================
# check_final.tcl : threshold voltage share and final utilization
# ==============================================================

# Run from the project root in openroad. FINAL_ODB names the database,
# the routed block by default.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set final_odb  [setting FINAL_ODB  build/tamworth_dde/6_final.odb]
set slvt_limit 0.25
set slvt_cells {*_ASAP7_75t_SL}

set failures 0

proc pass {target message} {
    puts [format "pass  %-14s %s" $target $message]
}

proc fail {target message} {
    puts [format "FAIL  %-14s %s" $target $message]
    incr ::failures
}

# ==============================================================
# Database
# ==============================================================

if {![file exists $final_odb]} {
    error "database $final_odb is missing"
}
set db [odb::dbDatabase_create]
odb::read_db $db $final_odb
set chip [$db getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "database $final_odb holds no block"
}
set block [$chip getBlock]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# ==============================================================
# Cell census
# ==============================================================

# Taps, endcaps and fillers carry no logic and are left out of the
# share. Taps and endcaps count as used area in the second utilization
# line, and fill in neither.
set logic_cells   0
set slvt_count    0
set logic_area    0.0
set macro_area    0.0
set physical_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
        set physical_area [expr {$physical_area + [area_um2 $master]}]
        continue
    }
    incr logic_cells
    set logic_area [expr {$logic_area + [area_um2 $master]}]
    if {[string match $slvt_cells [$master getName]]} {
        incr slvt_count
    }
}

# ==============================================================
# SLVT share
# ==============================================================

if {$logic_cells == 0} {
    fail slvt_share "no standard cell in $final_odb"
} else {
    set share [expr {double($slvt_count) / $logic_cells}]
    set message [format "%d of %d standard cells, %.2f%% (at most %.0f%%)" \
        $slvt_count $logic_cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
    if {$share <= $slvt_limit} {
        pass slvt_share $message
    } else {
        fail slvt_share $message
    }
}

# ==============================================================
# Utilization
# ==============================================================

# Reported for the record; the starting figure of 52% is held at the
# floorplan by check_targets.tcl.
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    fail utilization "the core of $final_odb has no area"
} else {
    pass utilization [format "cells %.1f um2 and macros %.1f um2 over a core of %.1f um2: %.1f%%" \
        $logic_area $macro_area $core_area [expr {100 * ($logic_area + $macro_area) / $core_area}]]
    pass utilization [format "with taps and endcaps: %.1f%%" \
        [expr {100 * ($logic_area + $macro_area + $physical_area) / $core_area}]]
}

puts "final check: $failures failures"
if {$failures > 0} {
    exit 1
}
