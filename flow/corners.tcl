# The slow libraries come from setup.tcl. The fast ones are read beside
# them, and each scene then names its own set, so that repair sees setup
# and hold at both corners in one session. The SRAMs have a typical view
# only, which serves both. A partition's fast view (library NAME_fast)
# times the fast corner; where the top is placed on abstracts, which have a
# slow view only, that serves both.
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(BLOCK_FAST_LIBS)]} {
    foreach lib $::env(BLOCK_FAST_LIBS) {
        if {$lib ni $::env(BLOCK_LIBS)} {
            read_liberty $lib
        }
    }
}

proc corner_libraries {tag} {
    set view [dict get {SS slow FF fast} $tag]
    set loaded [lmap lib [get_libs *] {get_name $lib}]
    set names {}
    foreach name $loaded {
        if {[string match asap7sc7p5t_* $name]} {
            if {[string match *_${tag}_* $name]} {
                lappend names $name
            }
        } elseif {[regexp {^(.*)_(slow|fast|typical)$} $name -> block corner]} {
            if {$corner eq $view || ($corner eq "slow" && "${block}_$view" ni $loaded)} {
                lappend names $name
            }
        } else {
            lappend names $name
        }
    }
    return $names
}

proc define_corners_slow_fast {} {
    define_scene slow -liberty [corner_libraries SS]
    define_scene fast -liberty [corner_libraries FF]
}

# clock wires are routed on M5, whose resistance is well under the
# platform's default for clock nets
proc set_clock_wires {} {
    set_wire_rc -clock -layer M5
}

# buffers and inverters, the clock inverters (CKINVDC) among them
proc tree_cell {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match {[BI][UN][FV]*} $name] || [string match CKINVDC* $name]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the scan enable tree, from the port through buffers and inverters
proc scan_enable_tree {} {
    set cells {}
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [tree_cell $inst]} {
                lappend cells [$inst getName]
                lappend nets [output_net $inst]
            }
        }
    }
    list $cells [lmap net $nets {$net getName}]
}

# Setup is repaired with the scan enable held at 0, as in mode func at
# sign-off, and its tree kept as it is: held without the tree kept, the
# repair takes the tree apart. Hold is repaired with the enable free, so
# that the shift paths get their hold buffers too, and with the delay cells
# (HB*xp67), which the flow bars elsewhere as weak drivers. Without them
# hold repair in the response partition reached its buffer cap short of
# the margin.
proc repair_corners {hold_margin} {
    lassign [scan_enable_tree] cells nets
    puts "repair: scan enable tree of [llength $cells] cells"
    set enable [get_ports scan_en]
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
    set_case_analysis 0 $enable
    repair_timing -setup -setup_margin 0
    unset_case_analysis $enable
    unset_dont_touch [get_cells $cells]
    unset_dont_touch [get_nets $nets]
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
}

# Figures by corner, for the table of runs. Setup is read with the scan
# enable held at 0, as in mode func at sign-off, and hold with it free, so
# that the shift paths count too. The stage reports of setup.tcl leave it
# free for both.
proc report_corners {name} {
    set prefix $::stage_dir/$name
    set enable [get_ports scan_en]

    set_case_analysis 0 $enable
    set figures {}
    foreach scene {slow fast} {
        dict set figures $scene [format "setup_wns_ps=%.1f setup_tns_ps=%.1f" \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
    }
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $prefix.setup_slow.rpt
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap input fanout} -digits 1 >> $prefix.setup_slow.rpt
    set file [open $prefix.clock.rpt w]
    foreach scene {slow fast} {
        puts $file "scene $scene"
        foreach command [list \
            [list report_clock_latency -scenes $scene -digits 1] \
            [list report_clock_skew -setup -scenes $scene -digits 1] \
            [list report_clock_skew -hold -scenes $scene -digits 1]] {
            with_output_to_variable text $command
            puts $file $text
        }
    }
    close $file
    unset_case_analysis $enable

    # cells and their area leave out fillers, taps and the SRAMs, which
    # count only in the utilization
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set used 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {$type eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + $area}]
        if {$type ne "BLOCK" && $type ne "CORE_WELLTAP"} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set file [open $prefix.corners w]
    puts $file [format "cells=%d cell_area_um2=%.1f utilization_pct=%.1f" $cells $cell_area [expr {100 * $used / $core_area}]]
    foreach scene {slow fast} {
        puts $file [format "%-4s %s hold_wns_ps=%.1f hold_tns_ps=%.1f" $scene [dict get $figures $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $file
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $prefix.hold_fast.rpt
    report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap input fanout} -digits 1 >> $prefix.hold_fast.rpt
}

# Insertion delay of a partition at the slow corner, from the
# max_clock_tree_path table of its timing view, at the sharpest input edge
proc insertion_delay {master} {
    foreach lib $::env(BLOCK_LIBS) {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {![regexp "cell \\(\"?$master\"?\\)" $text]} {
            continue
        }
        if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> delay]} {
            return $delay
        }
    }
    error "no max_clock_tree_path for $master in $::env(BLOCK_LIBS)"
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Clock arrival of every register whose data pin is reached from an input or
# whose output reaches an output, against the mean over all registers, both
# late. The scan enable is held at 0 for the search, as in mode func,
# because left free it reaches every scan flop. A partition counts with its
# insertion delay added to the arrival at its clock pin, which is where its
# own registers are clocked. Returns the mean and a dict of offsets.
proc port_register_offsets {} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] && ![string match fakeram_* $master]} {
            set arrival [expr {$arrival + [insertion_delay $master]}]
        }
        dict set arrivals [get_full_name $cell] $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

    set enable [get_ports scan_en]
    set_case_analysis 0 $enable
    set ports {}
    foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {![get_property $pin is_port]} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $arrivals $cell]} {
                dict set ports $cell [expr {[dict get $arrivals $cell] - $mean}]
            }
        }
    }
    unset_case_analysis $enable
    list $mean $ports
}

# Sign-off reads the late arrival of a port register against a mean that
# lies about 16 ps under the late mean of this reading (run f1: 488.8 ps
# against 505.4 ps), so its window is about 30 ps after this mean and 60 ps
# before it.
proc report_port_skew {name} {
    lassign [port_register_offsets] mean ports
    set rows [lsort -real -decreasing -index 1 [lmap {cell offset} $ports {list $cell $offset}]]
    set file [open $::stage_dir/$name.port_skew.rpt w]
    puts $file [format "mean %.1f ps, %d port registers" $mean [llength $rows]]
    foreach row [concat [lrange $rows 0 9] [lrange $rows end-9 end]] {
        puts $file [format "%+7.1f  %s" [lindex $row 1] [lindex $row 0]]
    }
    close $file
    set worst [tcl::mathfunc::max {*}[lmap row $rows {expr {abs([lindex $row 1])}}]]
    puts [format "clock: port registers within %.1f ps of the mean %.1f" $worst $mean]
    return $worst
}
