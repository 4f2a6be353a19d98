source [file join [file dirname [info script]] setup.tcl]

# The views leave the drivers of the inputs out: the top has drivers of its
# own, and a driver here would be counted into every arc of the model.
rename set_driving_cell ""
proc set_driving_cell {args} {}

read_db $::env(PLACED_DB)
read_constraints
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
write_timing_model -library_name ${level}_slow $stage_dir/${level}_slow.lib
