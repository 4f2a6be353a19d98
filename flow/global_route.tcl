source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints
define_corners_slow_fast
set_propagated_clock [all_clocks]

# layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 0.25

# A route that ends with overflow stops the run here, before repair and
# before detailed routing, unless the level accepts overflow
# (route_with_overflow in flow/LEVEL.tcl).
if {[info exists route_with_overflow] && $route_with_overflow} {
    global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
} else {
    global_route -verbose -congestion_report_file $stage_dir/congestion.rpt
}
estimate_parasitics -global_routing
report_corners global_route_first

# repair on global routes
global_route -start_incremental
repair_design
repair_corners $repair_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this counts nothing unless
# the kit changes
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $antennas antenna violations"

estimate_parasitics -global_routing
write_stage global_route
write_guides $stage_dir/global_route.guide
report_stage global_route
report_corners global_route
with_output_to_variable wires {report_wire_length -summary -global_route}
set file [open $stage_dir/global_route.wires.rpt w]
puts $file $wires
close $file
flow_checks global_route 1
hook global_route
