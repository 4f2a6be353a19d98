source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# global-route trials of the pins and moves (make io-eco-trial-NAME); the
# stage as built calls the hooks, which then do nothing
if {[info exists ::env(IO_ECO_TRIAL)]} {
    source [file join [file dirname [info script]] io_eco_trials.tcl]
} else {
    proc io_eco_trial_hook {point} {}
}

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
# the slack of the changed nets by a few ps either way.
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

# Nets whose guides cross the north channel 2 um west of u_bank1's east
# edge, against the horizontal tracks there. The request outputs of the
# output register and the links between the fill register's two halves
# cross this cut.
proc north_cut {name} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bank [[$block findInst u_bank1] getBBox]
    set cut [expr {[$bank xMax] - 2 * $dbu}]
    set bottom [$bank yMax]
    set top [[$block getDieArea] yMax]
    set crossing {}
    set requests 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[[$guide getLayer] getName] in {M2 M4 M6} && [$box xMin] < $cut && [$box xMax] > $cut &&
                    [$box yMin] + [$box yMax] > 2 * $bottom && [$box yMin] + [$box yMax] < 2 * $top} {
                dict lappend crossing [[$guide getLayer] getName] [$net getName]
            }
        }
    }
    set line [format "north channel cut at x %.1f um:" [expr {double($cut) / $dbu}]]
    set all {}
    foreach layer {M2 M4 M6} {
        set tracks 0
        foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] {
            if {$y > $bottom && $y < $top} {
                incr tracks
            }
        }
        set nets [expr {[dict exists $crossing $layer] ? [lsort -unique [dict get $crossing $layer]] : {}}]
        append line [format " %s %d of %d," $layer [llength $nets] $tracks]
        lappend all {*}$nets
    }
    set all [lsort -unique $all]
    foreach net_name $all {
        foreach bterm [[$block findNet $net_name] getBTerms] {
            if {[string match l2req_* [$bterm getName]]} {
                incr requests
            }
        }
    }
    append line [format " %d nets, %d of them on L2 request ports" [llength $all] $requests]
    set file [open $::stage_dir/$name.cut.rpt w]
    puts $file $line
    close $file
    puts "io_eco: $line"
}

# overflow of the congestion report in the north-east corner, from 20 um
# west of u_bank1's east edge and 30 um below its north edge
proc corner_overflow {file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bank [[$block findInst u_bank1] getBBox]
    set west [expr {double([$bank xMax]) / $dbu - 20.0}]
    set south [expr {double([$bank yMax]) / $dbu - 30.0}]
    set corner 0
    set total 0
    set over 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        regexp {congestion:(\d+)} $line -> over
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
            incr total $over
            if {$x >= $west && $y >= $south} {
                incr corner $over
            }
        }
    }
    close $channel
    list $corner $total
}

proc reroute {nets name seconds} {
    set block [ord::get_db_block]
    foreach net_name [lsort -unique $nets] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set report $::stage_dir/$name.congestion.rpt
    if {$::route_with_overflow} {
        global_route -end_incremental -allow_congestion -congestion_report_file $report
    } else {
        global_route -end_incremental -congestion_report_file $report
    }
    if {[file exists $report]} {
        lassign [corner_overflow $report] corner total
        puts "io_eco: $name global route over by $total tracks, $corner of them in the north-east corner"
    }
    north_cut $name
    io_eco_trial_hook routed
    detailed_route -output_drc $::stage_dir/$name.drc -droute_end_iter $::route_iterations \
        -droute_time_limit $seconds -verbose 1
}

# Cells added, changed or moved since the state given. A cell that only
# took another threshold voltage keeps its outline and pins, so it stays
# where it is and keeps its wires.
proc changed_cells {cells_before name} {
    set changed {}
    set flavour_only 0
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells_before $cell]} {
            dict set changed $cell 1
            continue
        }
        set before [dict get $cells_before $cell]
        if {$before eq $now} {
            continue
        }
        if {[lrange $before 1 2] eq [lrange $now 1 2] &&
                [regsub {_(R|L|SL)$} [lindex $before 0] {}] eq [regsub {_(R|L|SL)$} [lindex $now 0] {}]} {
            incr flavour_only
            continue
        }
        dict set changed $cell 1
    }
    puts "io_eco: $name, $flavour_only cells changed threshold voltage only"
    return $changed
}

# Wires go on every net whose cells changed or moved, or that gained or
# lost a pin.
proc touched_nets {cells_before pins_before changed} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getName]
        if {[dict exists $changed $cell] || ([dict exists $cells_before $cell] &&
                [lrange [dict get $cells_before $cell] 1 2] ne [list [$inst getLocation] [$inst getOrient]])} {
            lappend touched {*}[cell_nets [list $cell]]
        }
    }
    dict for {net pins} [net_pins] {
        if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
            lappend touched $net
        }
    }
    lsort -unique $touched
}

# Each round, and the stage's end, is timed on OpenROAD's extraction, which
# equals sign-off's (flow/checks.tcl), as is the base's SPEF that the stage
# starts from. The layout tool's own extraction leaves the vias at 0 ohm and
# reads the request address paths about 8 ps faster at the fast corner.
proc extract {name} {
    extract_to_spef $::stage_dir/$name.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $::stage_dir/$name.spef
    }
}

# timing repair
# The clock tree stays as built, so the repair runs without its last pass,
# which may change the tree. Slew and load are repaired first, since the
# detours round the corner leave nets over their limits (run i6). Setup is
# repaired with the scan enable held at 0 and its tree kept, and hold with
# the enable free, as in the clock stage. Each round routes what it changed
# and times it on the extracted wires.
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

proc repair_round {name} {
    global setup_margin hold_margin repair_options hold_repair_options delay_cells ladder sweep_hold_margin enable rerouted
    set block [ord::get_db_block]
    set cells_before [cell_state]
    set pins_before [net_pins]
    global_route -start_incremental
    lassign [scan_enable_tree] tree_cells tree_nets
    set_dont_touch [get_cells $tree_cells]
    set_dont_touch [get_nets $tree_nets]
    repair_design
    set_case_analysis 0 $enable
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$repair_options
    unset_dont_touch [get_cells $tree_cells]
    unset_dont_touch [get_nets $tree_nets]

    # The repair stops short on port paths whose hold cell leaves a narrow
    # window between setup and hold (respK_ready into u_resp). On every port
    # path still late, worst first, each buffer or delay cell of its path
    # takes the master that brings the end to the margin with the most hold
    # slack left on the paths through the cell, or else the one that gives
    # the end the most setup slack. Hold through the cell stays at 6 ps, for
    # the reroute that follows. Each end costs about 10 s, and on this base
    # the repair leaves some 900 ends under the margin, so the sweep takes
    # late port paths alone and stops after sweep_ends of them (run i4 was
    # still in it after 90 minutes). It counts ends, not seconds, so that
    # the stage repeats exactly: stopped after 300 s, two runs on the same
    # base swept 9 and 12 ends in their first sweep, depending on the
    # machine's load, and ended 1,585 and 1,632 router violations apart
    # (run i12).
    unset_dont_use $delay_cells
    set short [late_ends $setup_margin]
    set late {}
    foreach end [late_ends 0] {
        set path [setup_path $end]
        if {[get_property [get_property $path startpoint] is_port] || [get_property $end is_port]} {
            lappend late $end
        }
    }
    puts "io_eco: $name, [llength $short] ends short of the setup margin after the repair, [llength $late] port paths late"
    set sweep_ends 24
    set swept 0
    foreach end $late {
        if {$swept >= $sweep_ends} {
            puts "io_eco: $name, sweep stopped after $sweep_ends ends with [expr {[llength $late] - $swept}] ends left"
            break
        }
        incr swept
        # the base's port buffers stay as they are
        foreach point [get_property [setup_path $end] points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set original [get_property $cell ref_name]
            if {$original ni $ladder || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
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

    set changed [changed_cells $cells_before $name]
    legalize $changed
    set touched [touched_nets $cells_before $pins_before $changed]
    puts "io_eco: $name, [dict size $changed] cells changed, wires removed from [llength $touched] nets"
    reroute $touched $name $::env(ROUTE_SECONDS)
    lappend rerouted {*}$touched
    extract $name
    set_case_analysis 0 $enable
    set late [late_ends 0]
    unset_case_analysis $enable
    puts "io_eco: $name leaves [llength $late] ends late"
    llength $late
}

report_corners io_eco_before
port_paths io_eco_before
remove_fillers
north_cut io_eco_before
io_eco_trial_hook base
set cells_start [cell_state]
set rerouted {}

# lane input buffers beside their pins
# An input whose one load is a buffer far from its pin leaves the wire
# between them to the port's driver, whose delay on that wire counts
# against the port's budget. Such buffers of the lane and shootdown inputs
# that miss setup, over 20 um from their pins, move to the edge of the core
# beside the pin, and the port's wire and the buffer's are routed and
# extracted before the repair. On the base these are req0_valid's and
# req3_valid's buffers, 65 and 50 um from their pins, whose paths end at
# the enables of their lanes' slot clock gates and miss the ECO budget by
# the most.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far_inputs {}
if {![info exists ::env(IO_ECO_TRIAL)]} {
    set_case_analysis 0 [get_ports scan_en]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || !([string match {req?_*} $name] ||
                [string match {resp?_ready} $name] || [string match {sd_*} $name])} {
            continue
        }
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || ![string match BUF* [$master getName]]} {
            continue
        }
        set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max -scenes slow] 0]
        if {$path eq "" || [get_property $path slack] >= 0} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance <= 20 * $dbu} {
            continue
        }
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {[$core yMin] + (min(max($pin_y, [$core yMin]), [$core yMax] - $row_height) - [$core yMin]) / $row_height * $row_height}]
        dict set far_inputs [$inst getName] [list $x $y]
        puts [format "io_eco: %s moves beside %s, from %.1f um away" [$inst getName] [$bterm getName] \
            [expr {double($distance) / $dbu}]]
    }
    unset_case_analysis [get_ports scan_en]
}
if {[dict size $far_inputs] > 0} {
    global_route -start_incremental
    dict for {name location} $far_inputs {
        [$block findInst $name] setLocation {*}$location
    }
    legalize $far_inputs
    set input_route [cell_nets [dict keys $far_inputs]]
    reroute $input_route io_eco_inputs [expr {$::env(ROUTE_SECONDS) / 4}]
    lappend rerouted {*}$input_route
    extract io_eco_inputs
    port_paths io_eco_inputs
}

# lane ports first
# The lane ports miss the ECO budgets on the base's own wires, and their
# repair changes some 2,300 cells, most of them in the hub. Repaired after
# the pins, their nets were routed together with the corner, the router
# stopped on the corner's violations, and 704 were left in the hub beside
# u_bank2 (run i6). Repaired here, they are routed while the rest of the
# layout is still clean.
if {![info exists ::env(IO_ECO_TRIAL)]} {
    repair_round io_eco_ports
}

global_route -start_incremental

# L2 pins
# The L2 ports move to the north end of the east edge in three groups from
# the north: the requests whose registers stay in the north channel (data,
# mask, valid, write, tag) with the ready input, the fill port, and the
# address and context outputs, whose registers are fed from ec. Each group
# is ordered by the height of the cells that its nets reach, so that the
# wires run east without crossing. The first group takes every free M4 and
# M6 track, since all of its wires cross the north channel above u_bank1
# whatever their pin. The fill pins take every third track, which spreads
# their buffers down ec, and the third group every second one from 43 um
# below the top, beside the queue outputs in ec that feed its registers,
# which move there (see below). Denser fill pins put more of the fill
# port's wires into the corner and doubled the overflow of the first
# global route. The tag register stays: its data comes through
# multiplexers in the corner, and moved without them in run i6 it took a
# 51 fF wire from one of them and missed by 258 ps with the ready input.
set die [$block getDieArea]
set east [$die xMax]
set pin_groups {
    {l2req_data* l2req_mask* l2req_valid l2req_write l2req_tag* l2req_ready} 1 0
    {l2fill_*} 3 0
    {l2req_va* l2req_ctx*} 2 43
}
io_eco_trial_hook pins
set l2_ports {}
set pin_step {}
set pin_start {}
foreach {patterns step start} $pin_groups {
    set heights {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[dict exists $pin_step $name]} {
            continue
        }
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set ys [lmap iterm [[$bterm getNet] getITerms] {lindex [[$iterm getInst] getLocation] 1}]
        lappend heights [list $name [expr {[tcl::mathop::+ 0 {*}$ys] / max([llength $ys], 1)}]]
        dict set pin_step $name $step
        dict set pin_start $name [expr {[$die yMax] - round($start * $dbu)}]
    }
    if {[llength $heights] == 0} {
        error "no port matches $patterns"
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

# one track is left free between groups
set pin_nets {}
set pin_heights {}
set track 0
set previous ""
foreach name $l2_ports {
    set step [dict get $pin_step $name]
    if {$previous ne "" && [dict get $pin_step $previous] != $step} {
        incr track
        while {$track < [llength $tracks] && [lindex $tracks $track 0] > [dict get $pin_start $name]} {
            incr track
        }
    }
    if {$track >= [llength $tracks]} {
        error "[llength $l2_ports] L2 ports, but only [llength $tracks] free tracks on the east edge"
    }
    lassign [lindex $tracks $track] y layer
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list [expr {double($east) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list 0.2 $width] -force_to_die_boundary
    lappend pin_nets [[[$block findBTerm $name] getNet] getName]
    dict set pin_heights $name $y
    incr track $step
    set previous $name
}
puts [format "io_eco: %d L2 pins on the east edge from y %.3f to %.3f um" [llength $l2_ports] \
    [expr {double([$die yMax]) / $dbu}] [expr {double($y) / $dbu}]]

# input cells beside their pins
# The buffers right behind the L2 inputs (port and hold buffers) move to the
# east edge of the core at the height of their new pins. Left at the north
# edge, their nets climb into the north-east corner, where the request
# wires already take every track.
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
io_eco_trial_hook inputs

# registers fed from ec beside their pins
# The address and context registers take their data from the request
# queues in ec and drive pins on the east edge. Left in the output
# register's fence, each of them crosses the north channel cut twice, once
# in and once out. They leave the fence, which would otherwise pull them
# back at legalization, and move to the east edge of the core at their
# pins' height, with the inverters behind them and the hold cells before
# them, about 35 um from their clock leaf buffer. Only the two buses move:
# l2req_valid matched the pattern of runs i6 and i8, and its register went
# to the top of the east edge, 70 um from its own leaf buffer, where
# sign-off read 108 ps of clock-pin slew at the typical corner against
# 60 ps (run i6).
set register_cells {}
foreach name $l2_ports {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^l2req_(va|ctx)\[} $name]} {
        continue
    }
    set y [dict get $pin_heights $name]
    set row [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set net [$bterm getNet]
    set chain {}
    while {[llength $chain] < 6} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver getPlacementStatus] ne "PLACED"} {
            break
        }
        lappend chain $driver
        if {[[$driver getMaster] isSequential]} {
            break
        }
        set inputs [lmap pin [$driver getITerms] {
            if {[$pin getIoType] ne "INPUT" || [$pin getSigType] ne "SIGNAL"} continue
            set pin
        }]
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    if {[llength $chain] == 0 || ![string match u_l2_request.l2req_* [[lindex $chain end] getName]]} {
        puts "io_eco: $name is not driven through buffers from the output register, left in place"
        continue
    }

    # the hold cells on the register's data input, where they feed it alone
    set net [[[lindex $chain end] findITerm D] getNet]
    while {[llength $chain] < 10} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } elseif {[$iterm getIoType] eq "INPUT"} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
            break
        }
        set inputs [lmap pin [$driver getITerms] {
            if {[$pin getIoType] ne "INPUT" || [$pin getSigType] ne "SIGNAL"} continue
            set pin
        }]
        if {[llength $inputs] != 1} {
            break
        }
        lappend chain $driver
        set net [[lindex $inputs 0] getNet]
    }
    set offset 0
    foreach inst $chain {
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth] - $offset}] $row
        dict set register_cells [$inst getName] 1
        incr offset [expr {3 * $dbu / 2}]
    }
}
puts "io_eco: [dict size $register_cells] register and inverter cells moved beside their pins"
io_eco_trial_hook registers
set moved_cells [dict merge $input_cells $register_cells]
legalize $moved_cells

# The nets of the moved pins and cells are routed and extracted before the
# repair, which would otherwise time them on their old wires. This route
# gets half of the router's time, since the route after the repair goes on
# from its violations.
set pin_route [concat $pin_nets [cell_nets [dict keys $moved_cells]]]
reroute $pin_route io_eco_pins [expr {$::env(ROUTE_SECONDS) / 2}]
lappend rerouted {*}$pin_route
extract io_eco_pins
report_corners io_eco_pins
port_paths io_eco_pins

# repair after the pins, in up to repair_rounds rounds; the rounds are
# counted, not timed, so that the stage repeats exactly
set repair_rounds 2
for {set round 1} {$round <= $repair_rounds} {incr round} {
    if {[repair_round io_eco_round$round] == 0} {
        break
    }
}

# hold and limits on the last wires
# Each round pads hold before its reroute, and the reroute can speed a path
# up again: in run i6 the last route took l2fill_data[107] to its register
# 12 ps under hold. The reroute can also send a net round the north-east
# corner, as it sent the scan enable net of twenty L2 address registers
# over 304 um from its inverter there, 783 ps of slew, in run i21. Ends
# that miss hold and pins over their slew or load limits on the final wires
# are repaired here, the scan enable tree included, and only the nets of
# the new and moved cells are routed again, in up to hold_passes passes,
# counted so that the stage repeats exactly, until none is left.
proc limit_misses {} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    regexp -all {VIOLATED} $report
}
set hold_passes 3
for {set pass 1} {$pass <= $hold_passes} {incr pass} {
    set short [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set limits [limit_misses]
    puts "io_eco: [llength $short] ends miss hold and $limits pins their slew or load limits before pass $pass"
    if {[llength $short] == 0 && $limits == 0} {
        break
    }
    set cells_before [cell_state]
    set pins_before [net_pins]
    global_route -start_incremental
    if {$limits > 0} {
        repair_design
    }
    if {[llength $short] > 0} {
        unset_dont_use $delay_cells
        repair_timing -hold -hold_margin $hold_margin -skip_last_gasp {*}$hold_repair_options
        set_dont_use $delay_cells
    }
    set changed [changed_cells $cells_before hold$pass]
    legalize $changed
    set touched [touched_nets $cells_before $pins_before $changed]
    puts "io_eco: pass $pass, [dict size $changed] cells changed, wires removed from [llength $touched] nets"
    reroute $touched io_eco_hold$pass [expr {$::env(ROUTE_SECONDS) / 4}]
    lappend rerouted {*}$touched
    extract io_eco_hold$pass
}
set short [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
puts "io_eco: [llength $short] ends miss hold and [limit_misses] pins their slew or load limits after the passes"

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
set current [cell_state]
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
set markers [count_markers $stage_dir/$level.drc]
puts "io_eco: $markers DRC violations"

extract $level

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
