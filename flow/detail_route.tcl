source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints
define_corners_slow_fast
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the router stops at the time limit with its violations left
detailed_route -output_drc $stage_dir/route.drc \
    -droute_end_iter $route_iterations \
    -droute_time_limit $::env(ROUTE_SECONDS) \
    -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $antennas antenna violations"

write_stage route
estimate_parasitics -global_routing
report_stage route
report_corners route
with_output_to_variable wires {report_wire_length -summary -detailed_route}
set file [open $stage_dir/route.wires.rpt w]
puts $file $wires
close $file
flow_checks route 1
hook route
