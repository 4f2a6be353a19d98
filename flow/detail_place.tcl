source [file join [file dirname [info script]] setup.tcl]

read_db $::env(GLOBAL_PLACE_DB)
read_constraints

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage placed
report_stage placed
hook placed
