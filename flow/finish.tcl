source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints
define_corners_slow_fast
set_propagated_clock [all_clocks]

# Every gap in the rows is filled, so that each n-well runs on to a tap.
# The fillers carry the rails alone, so they go in after routing. Each
# threshold flavour needs its own, since a gap takes the implant of its
# neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the
# router's patches
write_stage $level

drt::check_drc -output_file $stage_dir/$level.drc
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "final: $antennas antenna violations"

# ASAP7 has one set of extraction rules, so one file serves every corner.
# A level that routes with overflow keeps the router's shorts, which
# extraction refuses unless told to take the layout as it is.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[extraction_options]
write_spef $stage_dir/$level.spef
read_spef $stage_dir/$level.spef

report_stage final
report_corners final
with_output_to_variable wires {report_wire_length -summary -detailed_route}
set file [open $stage_dir/final.wires.rpt w]
puts $file $wires
close $file
flow_checks final 1
hook final
