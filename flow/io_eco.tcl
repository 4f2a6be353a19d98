source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

# routed base database, timed against the ECO constraints
read_db $::env(INPUT_DB)
define_corners_slow_fast
foreach scene {slow fast} {
    read_spef -corner $scene $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Setup is repaired 15 ps past zero and hold 2 ps, since the reroute moves
# the slack of the changed nets by a few ps either way and sign-off read a
# path across the north-east corner 9 ps worse than this stage (run i2).
set setup_margin 15
set hold_margin 2

# options that the layout tool's settings hook adds to the repairs
foreach name {repair_options hold_repair_options} {
    if {![info exists $name]} {
        set $name {}
    }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc placements {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc port_paths {name} {
    set file [open $::stage_dir/$name.ports.rpt w]
    set_case_analysis 0 [get_ports scan_en]
    foreach {group direction ports} {
        requests in {req?_valid req?_store req?_va* req?_ctx* req?_data* req?_mask* req?_id*}
        request_ready out {req?_ready}
        responses out {resp?_valid resp?_data* resp?_id*}
        response_ready in {resp?_ready}
        l2_requests out {l2req_valid l2req_write l2req_va* l2req_ctx* l2req_data* l2req_mask* l2req_tag*}
        l2_request_ready in {l2req_ready}
        l2_fills in {l2fill_valid l2fill_tag* l2fill_sector* l2fill_data*}
        l2_fill_ready out {l2fill_ready}
        shootdown in {sd_valid sd_start* sd_end* sd_ctx*}
        shootdown_ready out {sd_ready sd_ack}
    } {
        set option [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach scene {slow fast} {
            set setup [lindex [find_timing_paths $option [get_ports $ports] -path_delay max -scenes $scene] 0]
            set hold [lindex [find_timing_paths $option [get_ports $ports] -path_delay min -scenes $scene] 0]
            set late [find_timing_paths $option [get_ports $ports] -path_delay max -scenes $scene \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            puts $file [format "%-18s %-4s setup %7.1f ps hold %7.1f ps, %d ends late" $group $scene \
                [get_property $setup slack] [get_property $hold slack] [llength $late]]
        }
    }
    unset_case_analysis [get_ports scan_en]
    close $file
}

report_corners io_eco_before
port_paths io_eco_before
remove_fillers
global_route -start_incremental

# L2 pins
# The L2 ports move to the north end of the east edge, the requests first
# and then the fills, one on every free M4 and M6 track. Each group is
# ordered by the height of the cells that its nets reach, so that the
# wires run east without crossing.
set die [$block getDieArea]
set east [$die xMax]
set l2_ports {}
foreach group {l2req_* l2fill_*} {
    set heights {}
    foreach bterm [$block getBTerms] {
        if {![string match $group [$bterm getName]]} {
            continue
        }
        set ys [lmap iterm [[$bterm getNet] getITerms] {lindex [[$iterm getInst] getLocation] 1}]
        lappend heights [list [$bterm getName] [expr {[tcl::mathop::+ 0 {*}$ys] / max([llength $ys], 1)}]]
    }
    if {[llength $heights] == 0} {
        error "no port matches $group"
    }
    lappend l2_ports {*}[lmap entry [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $heights]] {lindex $entry 0}]
}

# Straps and pins of other ports that come within reach of the east edge
# take their tracks away, since a wire into a pin there could not pass.
set reach [expr {5 * $dbu}]
set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] >= $east - $reach && ![$box isVia]} {
                dict lappend blocked [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $l2_ports} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMax] >= $east - $reach} {
                dict lappend blocked [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
            }
        }
    }
}

set tracks {}
foreach name {M4 M6} {
    set layer [$tech findLayer $name]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set spans [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : {}}]
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y - [$layer getWidth] / 2 < [$die yMin] || $y + [$layer getWidth] / 2 > [$die yMax]} {
            continue
        }
        set free 1
        foreach span $spans {
            if {$y > [lindex $span 0] - $clearance && $y < [lindex $span 1] + $clearance} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks [list $y $name]
        }
    }
}
set tracks [lsort -integer -decreasing -index 0 $tracks]
if {[llength $tracks] < [llength $l2_ports]} {
    error "[llength $l2_ports] L2 ports, but [llength $tracks] free tracks on the east edge"
}

set pin_nets {}
set pin_heights {}
foreach name $l2_ports track [lrange $tracks 0 [expr {[llength $l2_ports] - 1}]] {
    lassign $track y layer
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list [expr {double($east) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list 0.2 $width] -force_to_die_boundary
    lappend pin_nets [[[$block findBTerm $name] getNet] getName]
    dict set pin_heights $name $y
}
set lowest [lindex $tracks [expr {[llength $l2_ports] - 1}] 0]
puts [format "io_eco: %d L2 pins on the east edge from y %.3f to %.3f um" [llength $l2_ports] \
    [expr {double([$die yMax]) / $dbu}] [expr {double($lowest) / $dbu}]]

proc signal_nets {names} {
    set nets {}
    foreach name $names {
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}

# Only the named cells are legalized. Every other cell is locked for the
# placer and set back to PLACED afterwards.
proc legalize {names} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc reroute {nets name seconds} {
    set block [ord::get_db_block]
    foreach net_name [lsort -unique $nets] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$::route_with_overflow} {
        global_route -end_incremental -allow_congestion
    } else {
        global_route -end_incremental
    }
    detailed_route -output_drc $::stage_dir/$name.drc -droute_end_iter $::route_iterations \
        -droute_time_limit $seconds -verbose 1
}

proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}[extraction_options]
    write_spef $::stage_dir/$name.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $::stage_dir/$name.spef
    }
}

# input cells beside their pins
# The buffers right behind the L2 inputs (port and hold buffers) move to the
# east edge of the core at the height of their new pins. Left at the north
# edge, their nets climb into the north-east corner, where the request
# wires already take every track.
set cells_start [placements]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set input_cells {}
foreach name $l2_ports {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set y [dict get $pin_heights $name]
    set row [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set inputs [lmap pin [$inst getITerms] {
            if {[$pin getIoType] ne "INPUT" || [$pin getSigType] ne "SIGNAL"} continue
            set pin
        }]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [llength $inputs] != 1} {
            continue
        }
        $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] $row
        dict set input_cells [$inst getName] 1
    }
}
puts "io_eco: [dict size $input_cells] input cells moved beside their pins"
legalize $input_cells

# The nets of the moved pins and cells are routed and extracted before the
# repair, which would otherwise time them on their old wires. This route
# gets half of the router's time, since the route after the repair goes on
# from its violations.
set rerouted [concat $pin_nets [signal_nets [dict keys $input_cells]]]
reroute $rerouted io_eco_pins [expr {$::env(ROUTE_SECONDS) / 2}]
extract io_eco_pins
report_corners io_eco_pins
port_paths io_eco_pins

# timing repair
# The clock tree stays as built, so the repair runs without its last pass,
# which may change the tree. Setup is repaired with the scan enable held at
# 0 and its tree kept, and hold with the enable free, as in the clock stage.
# A second round follows where the reroute leaves an end late.
set ladder {}
foreach name {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach flavour {R L SL} {
        foreach cell [get_lib_cells -quiet */${name}_ASAP7_75t_$flavour] {
            lappend ladder [get_name $cell]
        }
    }
}
set ladder [lsort -unique $ladder]
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set enable [get_ports scan_en]
set sweep_hold_margin 6

proc setup_path {end} {
    lindex [find_timing_paths -path_delay max -to $end] 0
}

proc hold_through {cell} {
    set enable [get_ports scan_en]
    unset_case_analysis $enable
    set slack [get_property [get_pins [get_full_name $cell]/Y] slack_min]
    set_case_analysis 0 $enable
    return $slack
}

proc late_ends {margin} {
    lmap path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $margin] {get_property $path endpoint}
}

set repair_rounds 2
for {set round 1} {$round <= $repair_rounds} {incr round} {
    set cells_before [placements]
    set pins_before [net_pins]
    global_route -start_incremental
    lassign [scan_enable_tree] tree_cells tree_nets
    set_dont_touch [get_cells $tree_cells]
    set_dont_touch [get_nets $tree_nets]
    set_case_analysis 0 $enable
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$repair_options
    unset_dont_touch [get_cells $tree_cells]
    unset_dont_touch [get_nets $tree_nets]

    # The repair stops short on port paths whose hold cell leaves a narrow
    # window between setup and hold (respK_ready into u_resp). On every end
    # still under the margin, each buffer or delay cell of its path takes
    # the master that brings the end to the margin with the most hold slack
    # left on the paths through the cell, or else the one that gives the end
    # the most setup slack. Hold through the cell stays at 6 ps, because
    # sign-off read those respK_ready paths 3.6 ps worse than this stage.
    unset_dont_use $delay_cells
    set late [late_ends $setup_margin]
    puts "io_eco: round $round, [llength $late] ends short of the setup margin after the repair"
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
            set setup [get_property [setup_path $end] slack]
            if {$setup >= $setup_margin} {
                break
            }
            set best [list $original [expr {min($setup, $setup_margin)}] [hold_through $cell]]
            foreach master $ladder {
                replace_cell $cell $master
                set setup [expr {min([get_property [setup_path $end] slack], $setup_margin)}]
                set hold [hold_through $cell]
                if {$hold >= $sweep_hold_margin && ($setup > [lindex $best 1] + 0.05 ||
                        ($setup >= [lindex $best 1] - 0.05 && $hold > [lindex $best 2]))} {
                    set best [list $master $setup $hold]
                }
            }
            replace_cell $cell [lindex $best 0]
        }
        puts [format "io_eco: %s setup %.1f" [get_full_name $end] [get_property [setup_path $end] slack]]
    }
    unset_case_analysis $enable

    # hold, only where it misses the margin
    repair_timing -hold -hold_margin $hold_margin -skip_last_gasp {*}$hold_repair_options
    set_dont_use $delay_cells

    # cells that the round added, changed or moved, legalized alone
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            dict set changed $name 1
        }
    }
    legalize $changed

    # Wires go on every net whose cells changed or moved, or that gained or
    # lost a pin.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $changed $name] || ([dict exists $cells_before $name] &&
                [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]])} {
            lappend touched {*}[signal_nets [list $name]]
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend touched $name
        }
    }
    puts "io_eco: round $round, [dict size $changed] cells changed, wires removed from [llength [lsort -unique $touched]] nets"
    reroute $touched io_eco_round$round $::env(ROUTE_SECONDS)
    lappend rerouted {*}$touched
    extract io_eco_round$round
    set_case_analysis 0 $enable
    set late [late_ends 0]
    unset_case_analysis $enable
    puts "io_eco: round $round leaves [llength $late] ends late"
    if {[llength $late] == 0} {
        break
    }
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "io_eco: $antennas antenna violations"

# changes against the base
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_start $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $cells_start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
set current [placements]
set removed [lmap name [dict keys $cells_start] {
    if {[dict exists $current $name]} continue
    set name
}]
puts "io_eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed"

# fill and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_stage $level
drt::check_drc -output_file $stage_dir/$level.drc
set markers 0
set file [open $stage_dir/$level.drc]
while {[gets $file line] >= 0} {
    if {[string match "*violation type:*" $line]} {
        incr markers
    }
}
close $file
puts "io_eco: $markers DRC violations"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[extraction_options]
write_spef $stage_dir/$level.spef
foreach scene {slow fast} {
    read_spef -corner $scene $stage_dir/$level.spef
}

report_stage io_eco
report_corners io_eco
port_paths io_eco
set file [open $stage_dir/io_eco.changes w]
puts $file [format "added=%d resized=%d moved=%d removed=%d rerouted_nets=%d drc=%d antennas=%d" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength [lsort -unique $rerouted]] $markers $antennas]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed pin $l2_ports] {
    foreach name [lsort -dictionary $names] {
        puts $file "$kind $name"
    }
}
close $file
flow_checks io_eco 1

# the equivalence check compares the netlist without its scan outputs
remove_scan_outputs
write_verilog $stage_dir/${level}_functional.v
