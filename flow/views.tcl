set level $::env(LEVEL)
set corner $::env(CORNER)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view takes the slow
# clock-to-output, which hides hold at the top. The top reads its
# partitions' routed views of the same corner as macros.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}

read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# The input drivers are left out: write_timing_model would count the clock
# port's driver into every arc, and the level above has drivers of its own.
# The top's constraints keep them even with TIMING_VIEW set, so the command
# is taken away.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
