set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

set_thread_count $::env(THREADS)

# libraries, slow corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# passes of the detailed router, unless the level sets fewer
set route_iterations 64
source [file join [file dirname [info script]] $level.tcl]
source [file join [file dirname [info script]] scan.tcl]

proc hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set script [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $script]} {
        uplevel #0 [list source $script]
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # settings of the layout tool for this level, once a design is loaded
    hook settings
}

proc write_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
    write_verilog $::stage_dir/$name.v
}

proc report_stage {name} {
    set prefix $::stage_dir/$name
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > $prefix.paths.rpt
    report_checks -path_delay min -digits 1 > $prefix.hold.rpt
    report_wns -digits 1 > $prefix.wns.rpt
    report_tns -digits 1 > $prefix.tns.rpt
    report_design_area > $prefix.area.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt

    # cells by threshold voltage; SLVT may be at most a quarter of them
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set file [open $prefix.flavours.rpt w]
    dict for {flavour count} $counts {
        puts $file [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $file

    # one line of figures for the table of runs
    set cells 0
    set area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set file [open $prefix.summary w]
    puts $file [format "wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f cells=%d cell_area_um2=%.1f" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells $area]
    close $file

    # Mode func leaves the scan controls free, so paths from the scan inputs
    # and to the scan enable and scan input pins are timed too. The logic
    # paths are reported apart from them.
    set starts [all_registers -clock_pins]
    foreach port [all_inputs -no_clocks] {
        if {![string match scan* [get_name $port]]} {
            lappend starts $port
        }
    }
    set ends {}
    foreach pin [all_registers -data_pins] {
        if {![regexp {/(SE|SI|scan_in.*|scan_en)$} [get_full_name $pin]]} {
            lappend ends $pin
        }
    }
    foreach port [all_outputs] {
        if {![string match scan* [get_name $port]]} {
            lappend ends $port
        }
    }
    set worst 0.0
    set total 0.0
    foreach path [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 100000 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
    }
    set file [open $prefix.summary a]
    puts $file [format "logic_wns_ps=%.1f logic_tns_ps=%.1f" $worst $total]
    close $file
    report_checks -path_delay max -from $starts -to $ends -group_path_count 10 -sort_by_slack -format end > $prefix.logic.rpt
    report_checks -path_delay max -from $starts -to $ends -group_path_count 3 -sort_by_slack \
        -fields {slew cap input fanout} -digits 1 >> $prefix.logic.rpt
}
