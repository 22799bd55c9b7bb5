# ==============================================================
# platform.tcl : ASAP7 kit views, corners and cell rules
# ==============================================================

# Plain Tcl, read by both Yosys and OpenROAD.

if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ==============================================================
# Layout views
# ==============================================================

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32}
set macro_lefs    {}
set macro_libs    {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set buffer_cell   {BUFx2_ASAP7_75t_L A Y}
set tracks_tcl    $platform_dir/openRoad/make_tracks.tcl
set rc_tcl        $platform_dir/setRC.tcl

# ==============================================================
# Liberty by threshold voltage and corner
# ==============================================================

# corner slow: SS 0.63 V 100 C, corner fast: FF 0.77 V 25 C
set corner_code {slow SS fast FF typical TT}

proc kit_libs {vt corner} {
    set code [dict get $::corner_code $corner]
    set files {}
    foreach {group stamp suffix} {
        AO     211120 .lib.gz
        INVBUF 220122 .lib.gz
        OA     211120 .lib.gz
        SEQ    220123 .lib
        SIMPLE 211120 .lib.gz
    } {
        lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_${stamp}${suffix}
    }
    return $files
}

# The port driver of the constraints (BUFx4_ASAP7_75t_R) needs the RVT
# buffer view in timing sessions, never as a cell to place.
proc driver_libs {corner} {
    set code [dict get $::corner_code $corner]
    return [list $::lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz]
}

# ==============================================================
# Cell rules
# ==============================================================

# DFFHQx4 has no scan twin, so flops map to DFFHQN for the SDFH swap
set synth_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    SDF*
    ICG*
}

set place_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    ICG*
    *_ASAP7_75t_R
}
