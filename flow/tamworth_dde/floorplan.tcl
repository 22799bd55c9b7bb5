# ==============================================================
# floorplan.tcl : tamworth_dde outline, macros, pins and grid
# ==============================================================

# ==============================================================
# Outline
# ==============================================================

set cell_area      [std_cell_area]
set memory_area    [macro_area]
set core_area      [expr {($cell_area + $memory_area) / $core_utilization}]

# The height is a multiple of 2.16 um, the common pitch of the cell rows
# (0.27 um) and the M4 tracks (0.048 um), so that macros flush with the
# north edge keep their pins on track.
set height_step    2.16
set core_height    [expr {round(sqrt($core_area * $core_aspect) / $height_step) * $height_step}]
set core_width     [expr {$core_height / $core_aspect}]

set core_x0        $core_margin
set core_y0        $core_margin
set core_x1        [expr {$core_x0 + $core_width}]
set core_y1        [expr {$core_y0 + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site_name
source $tracks_tcl

# ==============================================================
# Macro rows
# ==============================================================

# Each unit's macros, found by master and instance path, split into a
# north and a south row. Within a row the macros stand in back-to-back
# pairs (R0 then MY) so that both pin edges of neighbouring pairs face
# one channel. A row with an odd count turns its last macro towards the
# coefficient column, which then serves as its channel.
set macros_by_unit [dict create]
foreach inst [macro_instances] {
    set unit [unit_of $inst]
    if {![dict exists $macro_units $unit]} {
        error "macro [$inst getName] ([[$inst getMaster] getName]) belongs to no macro unit"
    }
    dict lappend macros_by_unit $unit $inst
}

# Macros in instance order, so that lanes and rows of one group stand
# together
proc sort_macros {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [plain_name [$inst getName]] $inst]
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# A row as a list of macro and channel tokens, west to east. face is
# east or west for the side where the coefficient column lies.
proc row_tokens {insts face} {
    set tokens {}
    set count [llength $insts]
    if {$count % 2 == 1 && $face eq "west"} {
        lappend tokens [list macro [lindex $insts 0] R0]
        set insts [lrange $insts 1 end]
    }
    while {[llength $insts] >= 2} {
        lappend tokens [list macro [lindex $insts 0] MY] {channel} [list macro [lindex $insts 1] R0]
        set insts [lrange $insts 2 end]
    }
    if {[llength $insts] == 1} {
        lappend tokens [list macro [lindex $insts 0] MY]
        if {$face ne "east"} {
            lappend tokens {channel}
        }
    }
    return $tokens
}

# Row widths at the narrowest channel
set unit_rows     [dict create]
set fixed_width   0.0
set channel_count 0
set side          east
foreach unit $unit_order {
    if {$unit eq $coef_unit} {
        set side west
        continue
    }
    if {![dict exists $macro_units $unit]} {
        continue
    }
    if {![dict exists $macros_by_unit $unit]} {
        error "unit $unit has no macros"
    }
    set insts [sort_macros [dict get $macros_by_unit $unit]]
    set north_count [dict get $macro_units $unit]

    # Only the units beside the coefficient column may face it
    set face none
    set position [lsearch $unit_order $unit]
    set coef_position [lsearch $unit_order $coef_unit]
    if {abs($position - $coef_position) == 1} {
        set face $side
    }

    set widest 0.0
    set widest_channels 0
    foreach row {north south} {
        if {$row eq "north"} {
            set members [lrange $insts 0 [expr {$north_count - 1}]]
        } else {
            set members [lrange $insts $north_count end]
        }
        set tokens [row_tokens $members $face]
        set macro_width 0.0
        set channels 0
        foreach token $tokens {
            if {[lindex $token 0] eq "channel"} {
                incr channels
            } else {
                set macro_width [expr {$macro_width + [microns [[[lindex $token 1] getMaster] getWidth]]}]
            }
        }
        dict set unit_rows $unit $row [list $tokens $macro_width $channels]
        set width [expr {$macro_width + $channels * $channel_min}]
        if {$width > $widest} {
            set widest $width
            set widest_channels $channels
        }
    }
    dict set unit_rows $unit face $face
    dict set unit_rows $unit width $widest
    dict set unit_rows $unit channels $widest_channels
    set fixed_width [expr {$fixed_width + $widest}]
    incr channel_count $widest_channels
}

# Coefficient column from the unit's own cell area at its local density
set coef_area  [std_cell_area $coef_unit]
set coef_width [expr {$coef_area / ($coef_density * $core_height)}]
if {$coef_width < $channel_min} {
    set coef_width $channel_min
}

set slack [expr {$core_width - $fixed_width - $coef_width}]
if {$slack < 0} {
    error [format "macro rows (%.1f um) and coefficient column (%.1f um) exceed the core width (%.1f um)" \
        $fixed_width $coef_width $core_width]
}

# Spare width first widens the channels, up to their limit, and the rest
# goes to the front end and output columns at the stream edges.
set channel_extra [expr {min($channel_max - $channel_min, 0.5 * $slack / max(1, $channel_count))}]
set slack         [expr {$slack - $channel_extra * $channel_count}]
set edge_width    [expr {0.5 * $slack}]

# ==============================================================
# Macro placement
# ==============================================================

set channels     {}
set unit_extent  [dict create]
set north_bottom $core_y1
set south_top    $core_y0
set x            $core_x0
foreach unit $unit_order {
    if {$unit eq $coef_unit} {
        set width $coef_width
    } elseif {[dict exists $unit_rows $unit]} {
        set width [expr {[dict get $unit_rows $unit width] + $channel_extra * [dict get $unit_rows $unit channels]}]
    } elseif {$unit eq [lindex $unit_order 0] || $unit eq [lindex $unit_order end]} {
        set width $edge_width
    } else {
        set width 0.0
    }
    set x0 $x
    set x1 [expr {$x + $width}]
    dict set unit_extent $unit [list $x0 $x1]
    set x $x1
    if {![dict exists $unit_rows $unit]} {
        continue
    }

    foreach row {north south} {
        lassign [dict get $unit_rows $unit $row] tokens macro_width count
        # Origins are rounded up to the site grid, which costs at most
        # one site a macro
        set rounding [expr {0.054 * [llength $tokens]}]
        if {$count > 0} {
            set channel [expr {($x1 - $x0 - $macro_width - $rounding) / $count}]
            set cursor  $x0
        } elseif {[dict get $unit_rows $unit face] eq "east"} {
            set channel 0.0
            set cursor  [expr {$x1 - $macro_width}]
        } else {
            set channel 0.0
            set cursor  $x0
        }
        foreach token $tokens {
            if {[lindex $token 0] eq "channel"} {
                set start $cursor
                set cursor [expr {$cursor + $channel}]
                lappend channels [list $row $start $cursor]
                continue
            }
            lassign $token kind inst orientation
            set master [$inst getMaster]
            set macro_width_um  [microns [$master getWidth]]
            set macro_height_um [microns [$master getHeight]]

            # Origins sit on the site grid in x and on the M4 track
            # pitch in y, so the pins on the west edge of the LEF land
            # on tracks in either orientation.
            set macro_x [expr {$core_x0 + ceil(($cursor - $core_x0) / 0.054 - 1e-6) * 0.054}]
            if {$row eq "north"} {
                set macro_y [expr {floor(($core_y1 - $macro_height_um) / 0.048 + 1e-6) * 0.048}]
                set north_bottom [expr {min($north_bottom, $macro_y)}]
            } else {
                set macro_y [expr {ceil($core_y0 / 0.048 - 1e-6) * 0.048}]
                set south_top [expr {max($south_top, $macro_y + $macro_height_um)}]
            }
            place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] \
                -orientation $orientation -exact
            $inst setPlacementStatus FIRM
            set cursor [expr {$macro_x + $macro_width_um}]
        }
    }
}

# The unit columns stay with the database for the later reports
odb::dbStringProperty_create [block] unit_columns $unit_extent

# Channel mouths: each channel ends at the inner edge of its shorter
# neighbour, and the last few microns there are kept free of logic so
# that the wires into the channel have room.
foreach channel $channels {
    lassign $channel row start end
    set inner_edge {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set left  [microns [$box xMin]]
        set right [microns [$box xMax]]
        set north [expr {[microns [$box yMin]] > 0.5 * ($core_y0 + $core_y1)}]
        if {$north != ($row eq "north")} {
            continue
        }
        if {abs($right - $start) > 0.06 && abs($left - $end) > 0.06} {
            continue
        }
        if {$row eq "north"} {
            set edge [microns [$box yMin]]
            if {$inner_edge eq "" || $edge > $inner_edge} {
                set inner_edge $edge
            }
        } else {
            set edge [microns [$box yMax]]
            if {$inner_edge eq "" || $edge < $inner_edge} {
                set inner_edge $edge
            }
        }
    }
    if {$row eq "north"} {
        set region [list $start $inner_edge $end [expr {$inner_edge + $mouth_depth}]]
    } else {
        set region [list $start [expr {$inner_edge - $mouth_depth}] $end $inner_edge]
    }
    create_blockage -region $region -soft
}

# Halos keep logic and taps off the macro edges
set halo [dbu $macro_halo]
foreach inst [macro_instances] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# ==============================================================
# Pins
# ==============================================================

# Stream ports enter the central band between the macro rows, and the
# rest sit on the north edge above the coefficient column.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

set west_names  [ports_matching $west_ports]
set east_names  [ports_matching $east_ports]
set north_names {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {$name ni $west_names && $name ni $east_names && [$bterm getSigType] ni {POWER GROUND}} {
        lappend north_names $name
    }
}
set north_names [lsort -dictionary $north_names]

set band_low   [expr {$south_top + $macro_halo}]
set band_high  [expr {$north_bottom - $macro_halo}]
lassign [dict get $unit_extent $coef_unit] coef_x0 coef_x1

set_io_pin_constraint -pin_names $west_names  -region [format "left:%.3f-%.3f"  $band_low $band_high]
set_io_pin_constraint -pin_names $east_names  -region [format "right:%.3f-%.3f" $band_low $band_high]
set_io_pin_constraint -pin_names $north_names -region [format "top:%.3f-%.3f"   $coef_x0 $coef_x1]
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
    -group_pins [ports_matching {s_axis_tdata*}] \
    -group_pins [ports_matching {m_axis_tdata*}]

# ==============================================================
# Taps
# ==============================================================

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ==============================================================
# Power grid
# ==============================================================

add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# Followpins, M5 and M6 mesh, sparse M7, and wide M8 and M9 straps that
# reach the north and south die edges, where the chip grid feeds M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7  -spacing 0.4 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width_top -spacing 1.0 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $strap_width_top -spacing 1.0 -pitch $m9_pitch -offset 4.0 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches widened where the default via arrays break the deck's cut
# spacing (V6 needs 45 nm, V8 at 0.114 um pitch)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each macro gets M5 straps over its M4 supply rails. At a pitch of
# 2.16 um the run along M5 from the M6 mesh to the pins gave a third of
# the drop at the macros.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.8
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
