source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set eco_script [info script]

# The last repairs of a level whose ECO stage ends with a few misses at
# sign-off, on the ECO stage's routed database and on OpenROAD's extraction
# of it, which equals sign-off's (flow/checks.tcl). The ECO stage's rounds
# stay on the layout tool's extraction: on the top, whose global route
# overflows, the same rounds on OpenROAD's extraction changed other cells,
# their reroutes sent nets round the congestion, and setup ended between
# -309 and -415 ps after four rounds (runs e2 to e4), against -10.4 ps at
# sign-off on the stage as it stands (run f2). The repairs here aim at the
# misses alone, with small margins, so that few nets are routed again.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
define_corners_slow_fast
set ::clock_tree_built 1
extract_to_spef $stage_dir/touchup0.spef
foreach scene {slow fast} {
    read_spef -corner $scene $stage_dir/touchup0.spef
}
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# worst setup (scan enable held at 0, as in mode func), worst hold (the
# enable free, so that shift paths count) and the count of slew and load
# misses, at both corners
proc touchup_misses {} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [worst_slack -max]
    unset_case_analysis [get_ports scan_en]
    set hold [worst_slack -min]
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    list $setup $hold [regexp -all {VIOLATED} $report]
}

proc touchup_clean {misses} {
    lassign $misses setup hold limits
    expr {$setup >= 0 && $hold >= 0 && $limits == 0}
}

report_corners touchup_before
set misses [touchup_misses]
puts [format "touchup: the ECO stage's layout at setup %.1f ps, hold %.1f ps, %d slew or load misses" {*}$misses]

# free-running tree nets, with the earliest arrival at their loads and the
# place of their driver
proc free_tree_nets {} {
    set block [ord::get_db_block]
    set free_nets {}
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![tree_cell $driver] || [$net getSigType] ne "CLOCK" || [tree_root $net] ne ""} {
            continue
        }
        set arrivals [lmap iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
        }]
        if {[llength $arrivals] > 0} {
            lappend free_nets [list [$net getName] [tcl::mathfunc::min {*}$arrivals] {*}[$driver getLocation]]
        }
    }
    return $free_nets
}

# worst hold at the data pins of a gate's registers, or 1e6
proc members_hold {members} {
    set holds [lmap member $members {
        set pins [get_pins -quiet $member/D]
        if {[llength $pins] == 0} continue
        set value [get_property $pins slack_min]
        if {![string is double -strict $value]} continue
        set value
    }]
    expr {[llength $holds] ? [tcl::mathfunc::min {*}$holds] : 1e6}
}

# The gate's clock pin moves to the net within enable_gate_reach um that
# gives the smallest shift covering need ps, or else the largest within
# room ps. Returns the shift, the net and its distance, or nothing.
proc move_gate_clock {gate free_nets need room} {
    global enable_gate_reach gate_wire_delay
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set now [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    lassign [$gate getLocation] x y
    set best ""
    foreach candidate $free_nets {
        lassign $candidate net_name arrival cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        set shift [expr {$arrival - $now + $gate_wire_delay * $distance}]
        if {$distance > $enable_gate_reach || $shift <= 0 || $shift > $room} {
            continue
        }
        set score [expr {$shift >= $need ? $shift : 1000.0 - $shift}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $shift $net_name $distance]
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best score shift net_name distance
    set pin [$gate findITerm CLK]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [$block findNet $net_name]
    drop_idle_buffers $old
    list $shift $net_name $distance
}

# A clock gate whose enable misses setup is hung on a later net of the
# free-running tree within enable_gate_reach um, so that the enable gains
# the shift. The new clock wire stays short, since its delay is only
# estimated here and a long one would cross the congestion. A gate takes its clock from high in the tree, so its enable has
# less of the cycle than its registers: the fill buffer's two gates were
# clocked at 199 ps against the port budgets' reference at 526 ps, and
# l2fill_valid reached their enables through five cells at -10.4 and
# -7.5 ps (run f2). The gate's registers move by the same shift, so the
# shift is bounded by the window of their port skew (enable_skew_late in
# flow/LEVEL.tcl, ps after the mean on this extraction), and by their hold
# at the fast corner, which moves by the shift in the ratio of the gate's
# clock arrival at the two corners. The smallest shift that covers the
# enable's miss and the margin is taken, or else the largest that the
# bounds allow.
proc rehang_gates_for_enables {margin hold_margin} {
    global enable_skew_late
    lassign [port_register_offsets] mean offsets
    set_case_analysis 0 [get_ports scan_en]
    set short {}
    foreach gate [clock_gates] {
        set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
        if {$slack ne "INF" && $slack < 0} {
            lappend short [list $gate $slack]
        }
    }
    unset_case_analysis [get_ports scan_en]
    if {[llength $short] == 0} {
        return 0
    }
    set free_nets [free_tree_nets]
    set moved 0
    foreach entry $short {
        lassign $entry gate slack
        set name [$gate getName]
        set members [gate_port_registers $gate $offsets]
        if {[llength $members] == 0} {
            puts "touchup: gate $name clocks no port register and stays"
            continue
        }
        set latest [tcl::mathfunc::max {*}[lmap member $members {dict get $offsets $member}]]
        set hold [members_hold $members]
        set clock [get_pins $name/CLK]
        set ratio [expr {[get_property $clock arrival_min_rise] / [get_property $clock arrival_max_rise]}]
        set room [tcl::mathfunc::min [expr {$enable_skew_late - $latest}] [expr {($hold - $hold_margin) / $ratio}]]
        set result [move_gate_clock $gate $free_nets [expr {$margin - $slack}] $room]
        if {$result eq ""} {
            puts [format "touchup: gate %s stays, enable at %+.1f ps, no net within %.1f ps later" $name $slack $room]
            continue
        }
        lassign $result shift net_name distance
        incr moved
        puts [format "touchup: gate %s on %s, %.1f um away, enable at %+.1f ps later by about %.1f ps, its %d port registers up to %+.1f ps, their hold %.1f ps" \
            $name $net_name $distance $slack $shift [llength $members] [expr {$latest + $shift}] $hold]
    }
    return $moved
}

# Where no later net lies within reach, a buffer goes ahead of the gate's
# clock pin, beside the gate, of the strongest master whose delay covers
# the shift that is needed within the room, or else of the one that comes
# nearest. Returns the shift, the buffer's net and 0, or nothing.
proc delay_gate_clock {gate need room} {
    set block [ord::get_db_block]
    regexp {_ASAP7_75t_[A-Z]+$} [[$gate getMaster] getName] flavour
    set pin [$gate findITerm CLK]
    set input [$pin getNet]
    set clock [get_pins [$gate getName]/CLK]
    set start [get_property $clock arrival_max_rise]
    set name [string map {. _ / _ [ _ ] _} [$gate getName]]_skew_delay
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f$flavour] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $cell setLocation {*}[$gate getLocation]
    $cell setPlacementStatus PLACED
    set best ""
    foreach size {BUFx16f BUFx12f BUFx8 BUFx6f BUFx4f BUFx3 BUFx2} {
        $cell swapMaster [[ord::get_db] findMaster $size$flavour]
        set shift [expr {[get_property $clock arrival_max_rise] - $start}]
        if {$shift > $room} {
            continue
        }
        set score [expr {$shift >= $need ? $shift : 1000.0 - $shift}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $size $shift]
        }
    }
    if {$best eq ""} {
        $pin disconnect
        $pin connect $input
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        return ""
    }
    lassign $best score size shift
    $cell swapMaster [[ord::get_db] findMaster $size$flavour]
    list $shift "$name (${size})" 0.0
}

# A clock gate whose earliest port register comes more than
# early_port_skew ps before the mean on this reading is hung on a later
# net in the same way, by what brings that register to the bound. Sign-off
# reads these offsets at about 0.9 times (run m3: u_sd.bank_sd_ctx[4] at
# -47.1 ps of its 47.15 there, -52.1 ps here, under u_sd.u_range_gate).
# The registers' outputs launch later by the shift, so their setup bounds
# it too, besides their hold and the late side of the window.
proc rehang_gates_for_skew {margin hold_margin} {
    global enable_skew_late early_port_skew
    lassign [port_register_offsets] mean offsets
    set free_nets ""
    set moved 0
    foreach gate [clock_gates] {
        set name [$gate getName]
        set members [gate_port_registers $gate $offsets]
        if {[llength $members] == 0} {
            continue
        }
        set times [lmap member $members {dict get $offsets $member}]
        set earliest [tcl::mathfunc::min {*}$times]
        if {$earliest >= -$early_port_skew} {
            continue
        }
        if {$free_nets eq ""} {
            set free_nets [free_tree_nets]
        }
        set latest [tcl::mathfunc::max {*}$times]
        set hold [members_hold $members]
        set_case_analysis 0 [get_ports scan_en]
        set launch [tcl::mathfunc::min 1e6 {*}[lmap member $members {
            set pins [get_pins -quiet $member/QN]
            if {[llength $pins] == 0} continue
            set value [get_property $pins slack_max]
            if {![string is double -strict $value]} continue
            set value
        }]]
        unset_case_analysis [get_ports scan_en]
        set clock [get_pins $name/CLK]
        set ratio [expr {[get_property $clock arrival_min_rise] / [get_property $clock arrival_max_rise]}]
        set room [tcl::mathfunc::min [expr {$enable_skew_late - $latest}] \
            [expr {($hold - $hold_margin) / $ratio}] [expr {$launch - $margin}]]
        set need [expr {-$early_port_skew - $earliest}]
        set result [move_gate_clock $gate $free_nets $need $room]
        if {$result eq ""} {
            set result [delay_gate_clock $gate $need $room]
        }
        if {$result eq ""} {
            puts [format "touchup: gate %s stays, its %d port registers from %+.1f ps, no net within %.1f ps later" \
                $name [llength $members] $earliest $room]
            continue
        }
        lassign $result shift net_name distance
        incr moved
        puts [format "touchup: gate %s on %s, %.1f um away, later by about %.1f ps, its %d port registers from %+.1f to %+.1f ps, their hold %.1f ps and launch setup %.1f ps" \
            $name $net_name $distance $shift [llength $members] [expr {$earliest + $shift}] [expr {$latest + $shift}] $hold $launch]
    }
    return $moved
}

# A clock gate whose enable still misses takes a faster threshold flavour
# of its own master, the first that brings the enable to the margin and
# keeps its registers' inputs at the setup and hold margins. The flavours
# share footprint and pins, so the wires stay as they are. On the fill
# buffer's head gate, whose enable read -3.4 ps after its move, LVT gave
# +13.7 ps, and the earlier gated clock took its registers' setup from
# 15.3 to 9.0 ps and their hold from 6.0 to 8.8 ps (run e5).
proc swap_gates_for_enables {margin hold_margin} {
    set swapped 0
    set_case_analysis 0 [get_ports scan_en]
    foreach gate [clock_gates] {
        set name [$gate getName]
        set slack [get_property [get_pins $name/ENA] slack_max]
        if {$slack eq "INF" || $slack >= $margin} {
            continue
        }
        set original [[$gate getMaster] getName]
        if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_(R|L|SL)$} $original -> base flavour]} {
            continue
        }
        set cell [get_cells $name]
        set data {}
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[tree_cell $inst]} {
                    lappend nets [output_net $inst]
                } else {
                    lappend data {*}[get_pins -quiet "[string map {\\ {}} [$inst getName]]/D"]
                }
            }
        }
        set kept ""
        foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
            replace_cell $cell ${base}_ASAP7_75t_$faster
            set enable [get_property [get_pins $name/ENA] slack_max]
            set setup [tcl::mathfunc::min 1e6 {*}[lmap pin $data {get_property $pin slack_max}]]
            unset_case_analysis [get_ports scan_en]
            set hold [tcl::mathfunc::min 1e6 {*}[lmap pin $data {get_property $pin slack_min}]]
            set_case_analysis 0 [get_ports scan_en]
            if {$enable >= $margin && $setup >= $margin && $hold >= $hold_margin} {
                set kept ${base}_ASAP7_75t_$faster
                break
            }
        }
        if {$kept eq ""} {
            replace_cell $cell $original
            puts [format "touchup: gate %s stays %s, enable at %+.1f ps" $name $original $slack]
            continue
        }
        incr swapped
        puts [format "touchup: gate %s from %s to %s, enable from %+.1f to %+.1f ps, its registers' setup %.1f ps and hold %.1f ps" \
            $name $original $kept $slack $enable $setup $hold]
    }
    unset_case_analysis [get_ports scan_en]
    return $swapped
}

# A net whose pin still misses slew after the repair ran round the
# congestion when a round routed it: the scan link into
# u_lane0.newer_mask[0] spans 32 um and carried 64 fF of wire (run f2),
# since its last buffers stood within 5 um of the west edge, whose port
# wires fill the tracks there. Routed again in place, the link's new
# buffer was left with an open output pin, "more nets than tracks" (run
# e5). The net's driver, and each buffer or inverter before it that drives
# it alone, move to edge_keepout um (flow/LEVEL.tcl) from the die's edge
# where they stand nearer, and their nets are routed again with the other
# nets in place: moved 14 um in, the link routed clean with 7 fF of wire
# and no slew miss (run e6).
proc slew_nets {} {
    with_output_to_variable report {report_check_types -max_slew -violators}
    set names {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {[llength $net] == 1} {
                lappend names [get_full_name $net]
            }
        }
    }
    lsort -unique $names
}

proc edge_cells {name} {
    global edge_keepout
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keep [expr {round($edge_keepout * $dbu)}]
    set moves {}
    set net [$block findNet $name]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
            break
        }
        lassign [$driver getLocation] x y
        set width [[$driver getMaster] getWidth]
        set height [[$driver getMaster] getHeight]
        set nx [tcl::mathfunc::min [tcl::mathfunc::max $x [expr {[$die xMin] + $keep}]] [expr {[$die xMax] - $keep - $width}]]
        set ny [tcl::mathfunc::min [tcl::mathfunc::max $y [expr {[$die yMin] + $keep}]] [expr {[$die yMax] - $keep - $height}]]
        if {$nx != $x || $ny != $y} {
            lappend moves [list $driver $nx $ny]
        }
        if {![tree_cell $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            break
        }
    }
    return $moves
}

# the incremental global route's end and the detailed router, its
# violations in STAGE_DIR/NAME.drc
proc route_again {name} {
    global stage_dir route_iterations
    if {[info exists ::route_with_overflow] && $::route_with_overflow} {
        global_route -end_incremental -allow_congestion
    } else {
        global_route -end_incremental
    }
    detailed_route -output_drc $stage_dir/$name.drc -droute_end_iter $route_iterations \
        -droute_time_limit $::env(ROUTE_SECONDS) -verbose 1
}

proc reroute_nets {names} {
    global stage_dir route_iterations
    set block [ord::get_db_block]
    global_route -start_incremental
    set moved {}
    foreach name $names {
        foreach move [edge_cells $name] {
            lassign $move inst x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend moved $inst
            puts [format "touchup: %s moved to %.1f %.1f um, off the die's edge" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
    }
    if {[llength $moved] > 0} {
        set names_moved {}
        foreach inst $moved {
            dict set names_moved [$inst getName] 1
        }
        legalize $names_moved
    }
    set nets $names
    foreach inst $moved {
        lappend nets {*}[signal_nets $inst]
    }
    set nets [lsort -unique $nets]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        # a pin taken off and put back marks the net for the router
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "touchup: $name routed again"
    }
    route_again touchup_reroute
    return $nets
}

# Hold at the core inputs and setup at the response outputs are repaired
# against flat timing's earlier reference once the gates have moved and
# taken their flavours, since both steps are bounded by the gated
# registers' slack against the top's own reference.
proc port_direction {patterns direction} {
    lmap port [get_ports $patterns] {
        if {[get_property $port direction] ne $direction} continue
        set port
    }
}
set flat_inputs {}
set flat_outputs {}
if {[info exists flat_hold_offset]} {
    set flat_inputs [port_direction $flat_hold_inputs input]
    set flat_outputs [port_direction $flat_setup_outputs output]
}

source [file join [file dirname $eco_script] hold_trim.tcl]

set rerouted {}
if {![touchup_clean $misses] || [llength $flat_inputs] > 0} {
    remove_fillers
    set cells_first [cell_state]
    set cells_before $cells_first
    set pins_before [net_pins]
    rehang_gates_for_enables $enable_margin $touchup_hold_margin
    rehang_gates_for_skew $touchup_setup_margin $touchup_hold_margin
    swap_gates_for_enables $touchup_setup_margin $touchup_hold_margin

    # ports against flat timing's reference
    if {[llength $flat_inputs] > 0} {
        set_input_delay {*}$::core -min [expr {-$flat_hold_offset}] $flat_inputs
        set_output_delay {*}$::core -max [expr {$::lane_out + $flat_setup_offset}] $flat_outputs
        puts [format "touchup: hold at %d inputs from %.1f ps and setup at %d outputs from %.1f ps before the top's reference, setup %.1f ps, hold %.1f ps, %d slew or load misses" \
            [llength $flat_inputs] $flat_hold_offset [llength $flat_outputs] $flat_setup_offset {*}[touchup_misses]]
    }

    # the rounds of flow/eco_round.tcl, with this stage's margins
    set eco_setup_margin $touchup_setup_margin
    set eco_hold_margin $touchup_hold_margin
    for {set touchup_round 1} {$touchup_round <= $touchup_rounds} {incr touchup_round} {
        if {$touchup_round > 1} {
            set cells_before [cell_state]
            set pins_before [net_pins]
        }
        source [file join [file dirname $eco_script] eco_round.tcl]
        lappend rerouted {*}$touched
        extract_to_spef $stage_dir/touchup$touchup_round.spef
        foreach scene {slow fast} {
            read_spef -corner $scene $stage_dir/touchup$touchup_round.spef
        }
        set misses [touchup_misses]
        puts [format "touchup: round %d ends with setup %.1f ps, hold %.1f ps, %d slew or load misses, %d nets routed again" \
            $touchup_round {*}$misses [llength $touched]]
        if {[touchup_clean $misses]} {
            break
        }
        if {$touchup_round == $touchup_rounds} {
            puts "touchup: misses remain after the last of $touchup_rounds rounds"
        }
    }
    if {[swap_gates_for_enables $touchup_setup_margin $touchup_hold_margin] > 0} {
        set misses [touchup_misses]
        puts [format "touchup: after the gates' flavours, setup %.1f ps, hold %.1f ps, %d slew or load misses" {*}$misses]
    }
    set detours [slew_nets]
    if {[llength $detours] > 0} {
        set detours [reroute_nets $detours]
        lappend rerouted {*}$detours
        extract_to_spef $stage_dir/touchup_reroute.spef
        foreach scene {slow fast} {
            read_spef -corner $scene $stage_dir/touchup_reroute.spef
        }
        set misses [touchup_misses]
        puts [format "touchup: after %d nets routed again, setup %.1f ps, hold %.1f ps, %d slew or load misses" \
            [llength $detours] {*}$misses]
    }
    if {[info exists trim_hold_margin]} {
        lappend rerouted {*}[trim_hold_cells]
    }
    set rerouted [lsort -unique $rerouted]

    set added {}
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_first $name]} {
            lappend added $name
        } elseif {[lindex [dict get $cells_first $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    }
    set current [cell_state]
    set removed [lmap name [dict keys $cells_first] {
        if {[dict exists $current $name]} continue
        set name
    }]
    set file [open $stage_dir/touchup.changes w]
    puts $file [format "added=%d resized=%d removed=%d rerouted_nets=%d" \
        [llength $added] [llength $resized] [llength $removed] [llength $rerouted]]
    foreach {kind names} [list added $added resized $resized removed $removed] {
        foreach name [lsort $names] {
            puts $file "$kind $name"
        }
    }
    close $file

    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
} else {
    set file [open $stage_dir/touchup.changes w]
    puts $file "added=0 resized=0 removed=0 rerouted_nets=0"
    close $file
}

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "touchup: $antennas antenna violations"
write_stage $level
drt::check_drc -output_file $stage_dir/$level.drc
puts "touchup: [count_markers $stage_dir/$level.drc] DRC violations"

extract_to_spef $stage_dir/$level.spef
foreach scene {slow fast} {
    read_spef -corner $scene $stage_dir/$level.spef
}
report_stage eco
report_corners eco
flow_checks eco 1
hook eco
