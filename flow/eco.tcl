source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set eco_script [info script]

# routed database with its extracted parasitics at both corners
read_db $::env(INPUT_DB)
define_corners_slow_fast
foreach scene {slow fast} {
    read_spef -corner $scene $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# figures before the change
report_corners eco_before
remove_fillers
set cells_first [cell_state]
set cells_before $cells_first
set pins_before [net_pins]

# Port registers that the routed tree clocks outside the window of
# port_skew_late ps after and port_skew_early ps before the mean
# (flow/LEVEL.tcl) move to a leaf net nearby under the same clock gate
# whose registers arrive inside it. In run f1 the net above three
# leaves of the L2 output register went round the north channel through
# the channel between the bank rows, 270 um of wire, and sign-off read
# those registers up to 155 ps after the mean. A buffer left without loads
# goes too.
if {[info exists port_skew_late]} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [port_register_offsets] mean offsets
    set late_bound [expr {$mean + $port_skew_late - $rehang_inside}]
    set early_bound [expr {$mean - $port_skew_early + $rehang_inside}]

    set leaves {}
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![tree_cell $driver] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads [register_loads $net]
        if {[llength $loads] == 0 || [llength $loads] >= $rehang_fanout} {
            continue
        }
        set arrival [get_property [get_pins [[[lindex $loads 0] getInst] getName]/CLK] arrival_max_rise]
        if {$arrival > $late_bound || $arrival < $early_bound} {
            continue
        }
        lappend leaves [list [$net getName] [tree_root $net] $arrival {*}[$driver getLocation]]
    }

    # nets of the free-running tree, with the arrival at their loads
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

    # A clock gate whose port registers come late on average is hung on a
    # net of the free-running tree within gate_reach um whose loads' arrival,
    # with gate_wire_delay ps a micron of new wire, brings them rehang_inside
    # ps before the mean. The gated tree of the L2 output
    # register read 26 to 41 ps late on the routed wires of run f1. Resizing
    # that tree's buffers instead made it later on the new wires (run n4).
    foreach gate [clock_gates] {
        set members [gate_port_registers $gate $offsets]
        if {[llength $members] == 0} {
            continue
        }
        set late [expr {[tcl::mathop::+ {*}[lmap name $members {dict get $offsets $name}]] / [llength $members]}]
        if {$late <= $port_skew_late} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set now [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
        lassign [$gate getLocation] x y
        set best ""
        foreach candidate $free_nets {
            lassign $candidate name arrival cx cy
            set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
            if {$distance > $gate_reach || $name eq [[$clock_pin getNet] getName]} {
                continue
            }
            set shifted [expr {$late - ($now - $arrival) + $gate_wire_delay * $distance}]
            if {$best eq "" || abs($shifted + $rehang_inside) < abs([lindex $best 0] + $rehang_inside)} {
                set best [list $shifted [$block findNet $name]]
            }
        }
        if {$best eq "" || abs([lindex $best 0]) >= $late} {
            puts [format "eco: gate %s stays %+.1f ps from the mean" [$gate getName] $late]
            continue
        }
        lassign $best shifted net
        set old [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        drop_idle_buffers $old
        foreach name $members {
            dict set offsets $name [expr {[dict get $offsets $name] - $late + $shifted}]
        }
        puts [format "eco: gate %s on %s, its %d port registers from %+.1f to about %+.1f ps" \
            [$gate getName] [$net getName] [llength $members] $late $shifted]
    }

    # A leaf of the free-running tree whose port registers lie outside the
    # window on average takes its input from another free-running net
    # nearby, the one whose loads' arrival, with the leaf's own stage, brings
    # them nearest the window's middle, within leaf_reach um. Its registers keep
    # their short wires. The tags of the L2 output register sat on such a
    # leaf 61 ps late (run f1), and moved one by one to a leaf 50 um away
    # their clock pins read 89 ps edges at the typical corner (run n5).
    set middle [expr {($port_skew_late - $port_skew_early) / 2.0}]
    set leaf_moves 0
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![tree_cell $driver] || [$net getSigType] ne "CLOCK" || [tree_root $net] ne ""} {
            continue
        }
        set members {}
        set pins {}
        foreach iterm [register_loads $net] {
            set name [string map {\\ {}} [[$iterm getInst] getName]]
            lappend pins [get_pins $name/CLK]
            if {[dict exists $offsets $name]} {
                lappend members $name
            }
        }
        if {[llength $members] == 0} {
            continue
        }
        set now [expr {[tcl::mathop::+ {*}[lmap name $members {dict get $offsets $name}]] / [llength $members]}]
        if {$now <= $port_skew_late && $now >= -$port_skew_early} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        set stage [expr {[mean_arrival $pins] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        lassign [$driver getLocation] x y
        set best ""
        foreach candidate $free_nets {
            lassign $candidate name arrival cx cy
            set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
            if {$distance > $leaf_reach || $name eq [$input getName] || $name eq [$net getName]} {
                continue
            }
            set offset [expr {$arrival + $gate_wire_delay * $distance + $stage - $mean}]
            if {$offset > $port_skew_late - $rehang_inside || $offset < -$port_skew_early + $rehang_inside} {
                continue
            }
            if {$best eq "" || abs($offset - $middle) < abs([lindex $best 0] - $middle)} {
                set best [list $offset $name]
            }
        }
        if {$best eq ""} {
            puts [format "eco: leaf %s stays %+.1f ps from the mean" [$net getName] $now]
            continue
        }
        lassign $best offset name
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect [$block findNet $name]
        drop_idle_buffers $input
        foreach member $members {
            dict set offsets $member [expr {[dict get $offsets $member] - $now + $offset}]
        }
        incr leaf_moves
        puts [format "eco: leaf %s on %s, its %d port registers from %+.1f to about %+.1f ps" \
            [$net getName] $name [llength $members] $now $offset]
    }
    puts "eco: $leaf_moves leaves moved"

    set moved 0
    dict for {name offset} $offsets {
        if {$offset <= $port_skew_late && $offset >= -$port_skew_early} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        set root [tree_root $net]
        lassign [$inst getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf leaf_name leaf_root arrival leaf_x leaf_y
            set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
            if {$leaf_root ne $root || $distance > $rehang_reach || [$block findNet $leaf_name] eq "NULL"} {
                continue
            }
            # a late register takes the latest leaf in the window, an early
            # one the earliest, since its data paths were repaired for the
            # clock that it had
            set score [expr {$offset > 0 ? -$arrival : $arrival}]
            if {$best eq "" || $score < [lindex $best 3] - 1.0 || ($score < [lindex $best 3] + 1.0 && $distance < [lindex $best 0])} {
                set best [list $distance $leaf_name $arrival $score]
            }
        }
        if {$best eq ""} {
            puts [format "eco: %s stays %+.1f ps from the mean, no leaf within %.0f um" $name $offset $rehang_reach]
            continue
        }
        lassign $best distance leaf_name arrival score
        $clock_pin disconnect
        $clock_pin connect [$block findNet $leaf_name]
        drop_idle_buffers $net
        incr moved
        puts [format "eco: %s from %+.1f ps to %s at %+.1f ps, %.1f um away" $name $offset $leaf_name \
            [expr {$arrival - $mean}] $distance]
    }
    puts "eco: $moved port registers moved to other leaves"
}

# A port buffer for every input whose pin reaches logic other than buffers
# and inverters, and for every output that a partition drives, placed at
# its first load or at the partition. The new buffers are kept out of the
# repairs, which removed such buffers before. Placed at the pins of the
# west edge, they left the router 11 violations there (run n4).
proc port_buffer {bterm master name} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set anchor [lindex [lmap iterm [$inner getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        set iterm
    }] 0]
    set box [$anchor getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    return $buffer
}

if {[info exists eco_port_buffers] && $eco_port_buffers} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set bare 1
            }
            if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && [[$inst getMaster] isBlock]} {
                set bare 1
            }
        }
        if {$bare} {
            port_buffer $bterm $master port_buffer$count
            puts "eco: port buffer at [$bterm getName]"
            incr count
        }
    }
    puts "eco: $count port buffers"
}

# A return kept free of repeaters that reaches u_resp's pin with an edge
# within return_slew_margin of the pin's limit gets a repeater 4 um north of
# that pin, in the channel above u_resp, so that the bank's wire ends at a
# cell's input. Sign-off read ret0_data[91] at 211 ps against its 179 ps
# (run f1), since the pin loads the wire with up to 32 fF inside u_resp.
# Placed halfway, over the lower bank, the repeaters were legalized into
# the side channels, up to 80 um off the wire, and made it 339 ps (run n5).
if {[info exists return_slew_margin]} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master BUFx6f_ASAP7_75t_SL
    set count 0
    set candidates {}
    foreach iterm [[$block findInst u_resp] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isDoNotTouch] || ![string match ret* [[$iterm getMTerm] getName]]} {
            continue
        }
        with_output_to_variable report {report_check_types -max_slew -net [$net getName] -max_count 1 -digits 1}
        foreach line [split $report \n] {
            if {[regexp {^\s*(u_resp/ret\S+)\s+([0-9.]+)\s+([0-9.]+)} $line -> pin limit slew]
                    && $slew > (1.0 - $return_slew_margin / 100.0) * $limit} {
                lappend candidates $pin
            }
        }
    }
    foreach pin $candidates {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        if {![$net isDoNotTouch] || [llength [$net getITerms]] != 2} {
            continue
        }
        set box [[[$block findInst u_resp] findITerm [string range $pin [string length u_resp/] end]] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 4.0}]]
        $net setDoNotTouch 0
        set repeater [insert_buffer -buffer_cell $master -net [$net getName] -location $location \
            -buffer_name return_repeater$count -net_name return_repeater${count}_net]
        $net setDoNotTouch 1
        foreach iterm [[sta::sta_to_db_inst $repeater] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        puts "eco: repeater on [$net getName] at [format {%.1f %.1f} {*}$location]"
        incr count
    }
    puts "eco: $count return repeaters"
}

# Rounds of repair. A level that sets eco_rounds (flow/LEVEL.tcl) repairs
# again on the extraction of the last round while setup, hold, slew or load
# misses. Each reroute can send a few nets round the congestion (run n8).
set rerouted {}
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
for {set eco_round 1} {$eco_round <= $rounds} {incr eco_round} {
    if {$eco_round > 1} {
        set cells_before [cell_state]
        set pins_before [net_pins]
    }
    source [file join [file dirname $::eco_script] eco_round.tcl]
    lappend rerouted {*}$touched
    if {$eco_round == $rounds} {
        break
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[extraction_options]
    write_spef $stage_dir/round$eco_round.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $stage_dir/round$eco_round.spef
    }
    set_case_analysis 0 [get_ports scan_en]
    set setup [worst_slack -max]
    report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/round$eco_round.setup.rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $stage_dir/round$eco_round.setup.rpt
    unset_case_analysis [get_ports scan_en]
    set hold [worst_slack -min]
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set limits [regexp -all {VIOLATED} $report]
    puts [format "eco: round %d ends with setup %.1f ps, hold %.1f ps and %d slew or load misses" \
        $eco_round $setup $hold $limits]
    if {$setup >= 0 && $hold >= 0 && $limits == 0} {
        break
    }
}
set rerouted [lsort -unique $rerouted]

# cells added, resized or removed over all rounds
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

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $antennas antenna violations"

# fill and supplies, as at the final stage
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_stage $level
drt::check_drc -output_file $stage_dir/$level.drc
set markers [count_markers $stage_dir/$level.drc]
puts "eco: $markers DRC violations"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[extraction_options]
write_spef $stage_dir/$level.spef
foreach scene {slow fast} {
    read_spef -corner $scene $stage_dir/$level.spef
}

report_stage eco
report_corners eco
set file [open $stage_dir/eco.changes w]
puts $file [format "added=%d resized=%d removed=%d rerouted_nets=%d drc=%d antennas=%d" \
    [llength $added] [llength $resized] [llength $removed] [llength $rerouted] $markers $antennas]
foreach {kind names} [list added $added resized $resized removed $removed] {
    foreach name [lsort $names] {
        puts $file "$kind $name"
    }
}
close $file
flow_checks eco 1
hook eco
