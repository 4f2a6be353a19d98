set level $::env(LEVEL)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# standard cells first so that their units hold, then the memories
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $level]
foreach module $::env(BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# the clock_gate wrappers hold the only clock gates, and each must stay even
# where its enable is constant
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 4 > $out/paths.rpt
report_estimate > $out/estimate.rpt
write_netlist $::env(SYNTH_NETLIST)
