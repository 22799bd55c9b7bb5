# ==============================================================
# tamworth_dde_model.sdc : mode constraints without port drivers
# ==============================================================

# Read by the timing-model sessions and by the block side of their
# comparison, with model_mode_sdc naming the mode's own file. write_timing_model puts the clock port's driving
# cell into every arc (53 ps of insertion at SS), and neither
# set_input_transition nor set_drive displaces a driving cell once it
# is set, so set_driving_cell does nothing while the mode is read.
# model_ignored can name further commands to leave out.
if {![info exists ::model_ignored]} {
    set ::model_ignored {set_driving_cell}
}
foreach command $::model_ignored {
    rename ::$command ::model_$command
    proc ::$command {args} {}
}

source $::model_mode_sdc

foreach command $::model_ignored {
    rename ::$command {}
    rename ::model_$command ::$command
}
