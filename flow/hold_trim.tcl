# The repair of the global route pads hold against that route's estimate of
# the clock wires, which clocks the top's registers 110 to 160 ps later
# than the routed tree does, and some far more than others (run f4), so
# most of its cells end with 50 to 150 ps of hold to spare at the fast
# corner. The touch-up takes such cells out again, the quickest first, while
# every hold cell after them keeps trim_hold_margin ps of hold at both
# corners, counted from flat timing's earlier reference at every input. The
# slack and delays are read scene by scene, since a pin's own properties
# give only the worst over both. The trim is taken back if it leaves a miss
# or a router violation.

# times at a pin by clock edge at one scene, from report_slack or
# report_arrival: {label {rise_min rise_max fall_min fall_max}}
proc pin_times {command scene pin} {
    with_output_to_variable text {$command -scene $scene -digits 3 $pin}
    set times {}
    foreach line [split $text \n] {
        if {[regexp {^(\(\S+ \S\)) r (\S+):(\S+) f (\S+):(\S+)} $line -> label rise_min rise_max fall_min fall_max]} {
            dict set times $label [list $rise_min $rise_max $fall_min $fall_max]
        }
    }
    return $times
}

# hold slack at a hold cell's output and its early delay, by scene
proc hold_timing {names} {
    set timing {}
    foreach name $names {
        foreach scene {slow fast} {
            set slacks {}
            dict for {label values} [pin_times report_slack $scene [get_pins $name/Y]] {
                lassign $values rise_min rise_max fall_min fall_max
                lappend slacks $rise_min $fall_min
            }
            set input [pin_times report_arrival $scene [get_pins $name/A]]
            set delays {}
            dict for {label values} [pin_times report_arrival $scene [get_pins $name/Y]] {
                if {[dict exists $input $label]} {
                    lassign $values rise_early rise_late fall_early fall_late
                    lassign [dict get $input $label] in_rise_early in_rise_late in_fall_early in_fall_late
                    lappend delays [expr {$rise_early - $in_rise_early}] [expr {$fall_early - $in_fall_early}]
                }
            }
            set slacks [lmap value $slacks {
                if {![string is double -strict $value] || abs($value) > 1e6} continue
                set value
            }]
            set delays [lmap value $delays {
                if {![string is double -strict $value] || abs($value) > 1e6} continue
                set value
            }]
            if {[llength $slacks] > 0 && [llength $delays] > 0} {
                dict set timing $name $scene [list [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$delays]]
            }
        }
    }
    return $timing
}

proc sequential_cell {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]] || [string match {ICG*} [$master getName]]}
}

# hold cells reached from a hold cell through other logic, forward or back,
# within depth cells; those paths would count a removal twice
proc linked_through_logic {inst names depth} {
    foreach direction {forward back} {
        set front [list $inst]
        for {set level 0} {$level < $depth && [llength $front] > 0 && [llength $front] < 200} {incr level} {
            set next {}
            foreach cell $front {
                foreach iterm [$cell getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {($direction eq "forward") != [$iterm isOutputSignal]} {
                        continue
                    }
                    foreach other [$net getITerms] {
                        set neighbour [$other getInst]
                        if {$neighbour eq $cell || ($direction eq "forward") == [$other isOutputSignal]} {
                            continue
                        }
                        if {[dict exists $names [$neighbour getName]]} {
                            if {$level > 0} {
                                return 1
                            }
                        } elseif {![sequential_cell $neighbour]} {
                            lappend next $neighbour
                        }
                    }
                }
            }
            set front $next
        }
    }
    return 0
}

proc net_box_span {nets skip} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] in $skip} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

proc trim_hold_cells {} {
    global stage_dir trim_hold_margin trim_hold_names trim_reach
    global trim_flat_inputs trim_flat_offset
    set block [ord::get_db_block]

    # flat timing's reference lies before the top's own at every input
    set inputs [lmap port [get_ports $trim_flat_inputs] {
        if {[get_property $port direction] ne "input"} continue
        set port
    }]
    set_input_delay {*}$::core -min [expr {-$trim_flat_offset}] $inputs
    set misses [touchup_misses]
    puts [format "touchup: hold from %.1f ps before the top's reference at %d inputs, setup %.1f ps, hold %.1f ps, %d slew or load misses" \
        $trim_flat_offset [llength $inputs] {*}$misses]

    # every hold cell, and the hold cells that its output net loads
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp $trim_hold_names [$inst getName]]} {
            dict set names [$inst getName] $inst
        }
    }
    set timing [hold_timing [dict keys $names]]
    set loads {}
    set driven {}
    dict for {name inst} $names {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach iterm [$output getITerms] {
            set load [[$iterm getInst] getName]
            if {$load ne $name && [dict exists $names $load]} {
                dict lappend loads $name $load
                dict set driven $load 1
            }
        }
    }

    # cells that may go: timed at both corners, not next to a port, and
    # whose driver stays within trim_reach um of their loads
    set movable {}
    dict for {name inst} $names {
        if {![dict exists $timing $name] || [dict size [dict get $timing $name]] != 2 || [$inst isDoNotTouch]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} {
            continue
        }
        if {[net_box_span [list $input $output] [list $inst]] > $trim_reach} {
            continue
        }
        dict set movable $name 1
    }

    set drop {}
    set trees 0
    set linked 0
    dict for {root root_inst} $names {
        if {[dict exists $driven $root]} {
            continue
        }
        incr trees
        set tree [list $root]
        for {set i 0} {$i < [llength $tree]} {incr i} {
            set cell [lindex $tree $i]
            if {[dict exists $loads $cell]} {
                lappend tree {*}[dict get $loads $cell]
            }
        }
        set skip 0
        foreach cell $tree {
            if {[linked_through_logic [dict get $names $cell] $names 8]} {
                set skip 1
                break
            }
        }
        if {$skip} {
            incr linked [llength $tree]
            continue
        }

        # room left at each cell, and the cells below it
        foreach cell $tree {
            foreach corner {slow fast} {
                if {[dict exists $timing $cell $corner]} {
                    set room($cell,$corner) [expr {[lindex [dict get $timing $cell $corner] 0] - $trim_hold_margin}]
                } else {
                    set room($cell,$corner) 1e9
                }
            }
            set below($cell) [list $cell]
        }
        foreach cell [lreverse $tree] {
            if {[dict exists $loads $cell]} {
                foreach load [dict get $loads $cell] {
                    lappend below($cell) {*}$below($load)
                }
            }
        }
        set quickest [lsort -real -index 1 [lmap cell $tree {
            if {![dict exists $movable $cell]} continue
            list $cell [lindex [dict get $timing $cell fast] 1]
        }]]
        foreach entry $quickest {
            set cell [lindex $entry 0]
            set fits 1
            foreach corner {slow fast} {
                set delay [lindex [dict get $timing $cell $corner] 1]
                foreach other $below($cell) {
                    if {$room($other,$corner) < $delay} {
                        set fits 0
                    }
                }
            }
            if {!$fits} {
                continue
            }
            foreach corner {slow fast} {
                set delay [lindex [dict get $timing $cell $corner] 1]
                foreach other $below($cell) {
                    set room($other,$corner) [expr {$room($other,$corner) - $delay}]
                }
            }
            lappend drop $cell
        }
        array unset room
        array unset below
    }
    puts "touchup: [llength $drop] of [dict size $names] hold cells to go, in $trees chains and trees; $linked cells kept in trees linked to others through logic"
    if {[llength $drop] == 0} {
        return {}
    }

    begin_trial
    global_route -start_incremental
    set nets {}
    foreach name $drop {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set moved [lmap iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set iterm
        }]
        odb::dbInst_destroy $inst
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        lappend nets [$input getName]
    }
    set rerouted {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
    route_again touchup_trim
    set markers [count_markers $stage_dir/touchup_trim.drc]
    extract_to_spef $stage_dir/touchup_trim.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $stage_dir/touchup_trim.spef
    }
    set after [touchup_misses]
    puts [format "touchup: %d hold cells taken out and %d nets routed again, setup %.1f ps, hold %.1f ps, %d slew or load misses, %d router violations" \
        [llength $drop] [llength $rerouted] {*}$after $markers]
    lassign $misses setup hold limits
    lassign $after setup_after hold_after limits_after
    if {$markers > 0 || $hold_after < min($hold, $::touchup_hold_margin) - 0.5 || $setup_after < min($setup, $::touchup_setup_margin) - 1.0 || $limits_after > $limits} {
        end_trial -undo
        puts "touchup: the trim is taken back"
        return {}
    }
    end_trial -keep
    return $rerouted
}
