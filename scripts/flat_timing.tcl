set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set top $::env(TIMING_TOP)

# the router's timer links against LEF masters, OpenSTA needs none
if {[info commands read_lef] ne ""} {
    foreach lef $::env(TIMING_LEFS) {
        read_lef $lef
    }
}
foreach library $::env(TIMING_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
}
# The router's timer reads a partition's parasitics by instance only into a
# hierarchy that it keeps, and OpenSTA keeps every hierarchy and takes no
# such option.
if {[info commands read_lef] ne ""} {
    link_design -hier $top
} else {
    link_design $top
}

# A module that no netlist defines becomes an empty box in OpenSTA, which
# would hide every path through it. Physical cells have no pins and may stay.
set unlinked {}
set checked {}
foreach instance [get_cells -hierarchical *] {
    set reference [get_property $instance ref_name]
    if {[dict exists $checked $reference] || [get_property $instance is_hierarchical]} {
        continue
    }
    dict set checked $reference 1
    if {[llength [get_lib_cells -quiet */$reference]] == 0
        && [llength [get_pins -quiet -of_objects $instance]] > 0} {
        lappend unlinked $reference
    }
}
if {[llength $unlinked] > 0} {
    puts "ERROR: no netlist or Liberty for [join $unlinked {, }]"
    exit 1
}

# parasitics of each level, the partitions by instance
set annotated {}
foreach entry $::env(TIMING_PARASITICS) {
    lassign [split $entry =] instance spef
    if {$instance eq $top} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
    lappend annotated $instance
}

# constraints of the top, read as sign-off reads them in this mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {[llength $annotated] > 0}]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
read_sdc $::env(TIMING_SDC)

# the SRAM Liberty is typical only, so the macros carry twice the usual derate
set macros [get_lib_cells -quiet $::env(TIMING_MACROS)]
if {[llength $macros] > 0} {
    set_timing_derate -early -cell_delay 0.90 $macros
    set_timing_derate -late -cell_delay 1.10 $macros
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report

puts [format "RESULT %s %s %.1f %.1f %.1f %.1f %d" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns [llength $annotated]]
