# One round of repair on extracted wires: the changed cells are legalized
# and only their nets are routed again. flow/eco.tcl sources it once a round.

# Setup at the slow corner, as the clock stage repairs it. The repair aims
# 5 ps past zero, or eco_setup_margin (flow/LEVEL.tcl), because the new
# wires of the changed nets have moved the worst slack by up to 3 ps either
# way.
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5}]
lassign [scan_enable_tree] tree_cells tree_nets
set enable [get_ports scan_en]
global_route -start_incremental

# Slew on the routed wires, at a level that asks for it (flow/LEVEL.tcl).
# The global route's estimates missed some long nets round the north-east
# corner of the top by up to 116 ps (run f1).
if {[info exists eco_repair_design] && $eco_repair_design} {
    repair_design
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
set_case_analysis 0 $enable
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis $enable
unset_dont_touch [get_cells $tree_cells]
unset_dont_touch [get_nets $tree_nets]

proc hold_path {pin} {
    lindex [find_timing_paths -path_delay min -to $pin] 0
}

# load pins of a path, nearest the end first, with their setup slack
# load pins of a path that may take a cell: none on a net kept free of cells
proc load_pins {path} {
    set pins {}
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            continue
        }
        lappend pins [list $pin [get_property $pin slack_max]]
    }
    return $pins
}

proc output_slack {cell} {
    get_property [get_pins [get_full_name $cell]/Y] slack_max
}

# Every master of the list is tried on the cell, and the one kept reaches
# the hold margin with the most setup slack, or else gives the most hold
# slack. Returns the hold slack, or nothing if every master breaks setup.
proc try_masters {cell end} {
    global ladder setup_floor hold_margin
    set original [get_property $cell ref_name]
    set best ""
    foreach master $ladder {
        replace_cell $cell $master
        set setup [output_slack $cell]
        if {$setup < $setup_floor} {
            continue
        }
        set hold [get_property [hold_path $end] slack]
        set score [expr {$hold >= $hold_margin ? 1000.0 + $setup : $hold}]
        if {$best eq "" || $score > [lindex $best 0]} {
            set best [list $score $master $hold]
        }
    }
    if {$best eq ""} {
        replace_cell $cell $original
        return ""
    }
    replace_cell $cell [lindex $best 1]
    return [lindex $best 2]
}

# Hold is padded here end by end. The repair command, run on the routed
# bank, added about 1,000 cells at ends that met the margin and left the
# input-queue ends untouched, because their last cells also carry paths of
# little setup slack. At 0.63 V the smallest buffer costs about 33 ps of
# setup for 11 ps of hold at the fast corner, so an end first tries other
# masters on the buffers and delay cells of its hold path. Only then does
# it get a new cell, at the load pin of its hold path with the most setup
# slack, which is where that path leaves the setup-critical one.
#
# The margin is the gap that flat timing across the hierarchy can open
# inside a partition (4 to 6 ps). The clock stage keeps 10 ps, because its
# wires are still estimates.
set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 6}]
set setup_floor 2.0
set ladder {}
foreach name {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach flavour {SL L R} {
        set cells [get_lib_cells -quiet */${name}_ASAP7_75t_$flavour]
        if {[llength $cells] > 0} {
            lappend ladder [get_name [lindex $cells 0]]
        }
    }
}
set ladder [lsort -unique $ladder]
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells

# Hold is padded in mode func, and again with test_mode high, as in mode
# shift, where the reset input bypasses its register and reaches the
# registers' reset logic straight from the pin. The scan enable stays free
# in both passes, so that the setup of the functional paths still counts. Sign-off read such a path of
# u_resp (rst_n to g_bank[3].u_skid.occupied[4]) 6.6 ps worse at the fast
# corner than this stage does, and 0.4 ps short, so a level sets the margin
# of the second pass (shift_hold_margin in flow/LEVEL.tcl), or skips it. In
# the bank the pass padded 23 ends and its new wires took 4 ps of setup
# from u_input_queue.g_slot[7].stored[19], which sign-off then read at
# -0.6 ps (run b12), while the bank had passed shift without it (run b11).
set padding 0
set passes [list func 0 $hold_margin]
if {[info exists shift_hold_margin]} {
    lappend passes shift 1 $shift_hold_margin
}
foreach {mode value margin} $passes {
    set hold_margin $margin
    set_case_analysis $value [get_ports test_mode]
    set short [lmap path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin - 0.05}]] {get_property $path endpoint}]
    puts "eco: [llength $short] ends short of the hold margin in $mode"
    foreach end $short {
        set tried {}
        for {set round 0} {$round < 6} {incr round} {
            set path [hold_path $end]
            set hold [get_property $path slack]
            if {$hold >= $hold_margin} {
                break
            }

            # other masters on the path
            foreach point [lreverse [get_property $path points]] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set original [get_property $cell ref_name]
                if {$original ni $ladder} {
                    continue
                }
                set result [try_masters $cell $end]
                if {$result eq "" || $result <= $hold + 0.05} {
                    replace_cell $cell $original
                    continue
                }
                set hold $result
                if {$hold >= $hold_margin} {
                    break
                }
            }
            if {$hold >= $hold_margin} {
                break
            }

            # a new cell at the load pin with the most setup slack
            set best ""
            foreach entry [load_pins [hold_path $end]] {
                if {[get_full_name [lindex $entry 0]] ni $tried && ($best eq "" || [lindex $entry 1] > [lindex $best 1])} {
                    set best $entry
                }
            }
            if {$best eq "" || [lindex $best 1] < $setup_floor} {
                break
            }
            set pin [lindex $best 0]
            set cell [insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [list $pin] \
                -buffer_name eco_hold${padding}_ -net_name eco_hold${padding}_net]
            incr padding
            set result [try_masters $cell $end]
            if {$result eq "" || $result <= $hold + 0.05} {
                remove_buffers $cell
                lappend tried [get_full_name $pin]
            }
        }
        puts [format "eco: %s hold %.1f setup %.1f" [get_full_name $end] \
            [get_property [hold_path $end] slack] [get_property $end slack_max]]
    }
}
set_case_analysis 0 [get_ports test_mode]
set hold_margin [lindex $passes 2]

# The clock stage pads hold on estimated wires, and some of its delay cells
# then hold an end longer than the routed wires need, at the cost of setup.
# On every end under the setup margin, each buffer or delay cell of its
# setup path takes the master with the most setup slack that keeps hold at
# the margin on every end behind the cell.
proc setup_path {end} {
    lindex [find_timing_paths -path_delay max -to $end] 0
}

proc hold_behind {cell} {
    get_property [get_pins [get_full_name $cell]/Y] slack_min
}

set late [lmap path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {get_property $path endpoint}]
puts "eco: [llength $late] ends short of the setup margin"
foreach end $late {
    foreach point [get_property [setup_path $end] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set original [get_property $cell ref_name]
        if {$original ni $ladder} {
            continue
        }
        set best $original
        set best_setup [get_property [setup_path $end] slack]
        foreach master $ladder {
            replace_cell $cell $master
            set setup [get_property [setup_path $end] slack]
            if {[hold_behind $cell] >= $hold_margin && $setup > $best_setup + 0.05} {
                set best $master
                set best_setup $setup
            }
        }
        replace_cell $cell $best
    }
    puts [format "eco: %s setup %.1f hold %.1f" [get_full_name $end] \
        [get_property [setup_path $end] slack] [get_property [hold_path $end] slack]]
}
set_dont_use $delay_cells

# cells that the repair added, resized or removed
set block [ord::get_db_block]
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set current [cell_state]
set removed [lmap name [dict keys $cells_before] {
    if {[dict exists $current $name]} continue
    set name
}]
set changed {}
foreach name [concat $added $resized] {
    dict set changed $name 1
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed"

# only the new and resized cells move
legalize $changed

# Wires go on every net whose pins changed: nets of new, resized or moved
# cells, and nets that gained or lost a pin.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend touched {*}[signal_nets $inst]
    }
}
set pins_after [net_pins]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: wires removed from [llength $touched] nets"
if {[info exists route_with_overflow] && $route_with_overflow} {
    global_route -end_incremental -allow_congestion
} else {
    global_route -end_incremental
}

# The router can stop on a pin without an access point (DRT-1231) on nets
# that the change did not touch. Then every signal wire is removed and the
# nets are routed again along their guides.
set route_options [list -output_drc $stage_dir/eco.drc -droute_end_iter $route_iterations \
    -droute_time_limit $::env(ROUTE_SECONDS) -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
    puts "eco: detailed route stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_options
}
