source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(FLOORPLAN_DB)
read_constraints

# a quick placement tells where the flops sit, so the chains follow it
global_placement -density $place_density
foreach chain [block_scan_chains] {
    lassign $chain scan_in scan_out flops
    stitch_chain $flops $scan_in $scan_out
}

global_placement -timing_driven -density $place_density
write_stage global_place
report_stage global_place
flow_checks global_place

remove_scan_outputs
write_verilog $stage_dir/global_place_functional.v
