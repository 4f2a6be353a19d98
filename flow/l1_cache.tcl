set block_margin 1.08
set signal_layers M2-M7
# The clock routes on M5 to M7. On M4 the store register's gated tree, which
# runs the length of the hub, took detours round the hub's congestion, and a
# stage of it read 148 ps on global routes against 41 ps estimated on
# placement (run w3), so that hold repair on the global route put in 6,687
# cells.
set clock_layers M5-M7
set supply_pin_layer M7
set macro_halo 1.0
set place_density 0.62
set sync_first_stage *.meta*

# Hold is repaired 4 ps past the uncertainty after the tree and on global
# routes. The top has no level above it to lose hold to, and the ECO stage
# pads hold again on the routed wires.
set repair_hold_margin 4.0

# The global route of the top still overflows, in the channel below u_resp,
# in ec above it and beside its north-west corner, so the run goes on with
# the overflow to give the top a routed database and a sign-off run, with
# the violations that the detailed router leaves. With that overflow at
# about 6,800 tracks the router takes the passes of the other levels: four
# passes left 7,928 violations (run t5), the seventh 1,394 (run u10).
set route_with_overflow 1

# Sign-off times the layout without crosstalk and has no noise limit, so
# repairs buffer no net against its neighbours' switching. Left on, the
# repair of the global route put about 8,800 buffers on the nets into and
# over the partitions (run u4).
set noise_repair 0

# The builder clocks some gated branches of the top, the L2 output register
# among them, up to 65 ps after the mean register arrival, over the 47 ps
# that sign-off allows at port registers. The run goes on past the clock
# stage's check, and sign-off's clock check judges the port skew.
set port_skew_stops 0

# Nets that miss hold on every path take delay cells after their driver,
# ahead of the fanout (flow/clock.tcl): one for each pad_cell_delay ps of the
# miss at most three, where the setup slack keeps pad_setup_reserve ps after
# them, and only for misses beyond pad_hold_floor ps.
set pad_drivers 1
set pad_setup_reserve 250.0
set pad_cell_delay 70.0
set pad_hold_floor 10.0
set pad_reach 20.0

# The ECO stage puts a buffer at each input pin that reaches logic other
# than a buffer, and at each output pin that a partition drives (flow/eco.tcl).
# Repair took the buffers off req0_valid to req3_valid, and u_resp drove
# scan_out[8] and scan_out[9] straight (run f1). Buffers at every pin from
# placement on (keep_port_buffers) stacked 1,771 cells along the west edge,
# and the global route ended 15,926 tracks over (run n2, against 2,979).
set eco_port_buffers 1

# returns whose edge at u_resp comes within this share of the pin's limit
# take a repeater at the ECO stage (flow/eco.tcl)
set return_slew_margin 10

# Port registers that the routed tree clocks over port_skew_late ps after
# or port_skew_early ps before the mean are brought back at the ECO stage
# (flow/eco.tcl): their clock gate or their leaf buffer is hung on another
# net within gate_reach or leaf_reach um, counting gate_wire_delay ps a
# micron of new wire, or a register alone moves to a leaf within
# rehang_reach um that drives fewer than rehang_fanout registers and clocks
# them rehang_inside ps inside the window. Sign-off reads these offsets 3
# to 10 ps later than this stage (run n5), against its 47 ps.
set port_skew_late 20.0
set port_skew_early 35.0
set rehang_reach 25.0
set rehang_fanout 40
set rehang_inside 8.0
set gate_reach 150.0
set leaf_reach 60.0
set gate_wire_delay 0.15

# The ECO stage repairs slew too, and repairs again on the extraction of
# the last round while anything misses. One round left setup at -33.2 ps
# (run f1), and the reroute of a round can leave a few long detours.
set eco_repair_design 1
set eco_rounds 3

# Sign-off read hold at the input ports up to 5.6 ps worse than the ECO
# stage (run f1: req1_data[222] at -3.7 ps against +1.9 ps), and setup up
# to 14.8 ps worse (run n5: l2fill_valid to u_fill.u_tail_gate.u_icg/ENA at
# -8.9 ps against +6.0 ps), so the stage repairs the top past these margins.
# Setup repaired to 15 ps rerouted 3,196 nets in the first round (run n6).
set eco_hold_margin 10
set eco_setup_margin 10

# The touch-up after the ECO stage (flow/touchup.tcl) repairs what is left
# on OpenROAD's extraction, past these margins, in up to touchup_rounds
# rounds. The setup margin covers the register that the port budgets count
# from, which the touch-up's two corners pick apart from sign-off's: the L2
# output register's write bit read 3.9 ps better here than there (run m3).
# A clock gate moved for its enable takes a net within enable_gate_reach um
# and aims at enable_margin, since the faster flavour that it may take next
# gains more. Gates keep their port registers within enable_skew_late ps
# after the mean and early_port_skew ps before it on this extraction, which
# sign-off reads at about 0.9 times (run m3: -47.1 ps of its 47.15 at
# u_sd.bank_sd_ctx[4], -52.1 ps here), and the L2 output register stands at
# +29.2 ps.
set enable_margin 2
set touchup_rounds 2
set touchup_setup_margin 6
set touchup_hold_margin 2
set enable_skew_late 30.0
set enable_gate_reach 20.0
set early_port_skew 46.0

# Cells of a net that still misses slew there move this far in from the
# die's edge, where the port wires fill the tracks (flow/touchup.tcl).
set edge_keepout 14.0

# Flat timing across the hierarchy counts the port budgets from the mean
# over every register, the partitions' too, which lies before the top's
# own: it read hold at the request and fill inputs 19.9 to 20.0 ps worse
# at the fast corner than the top alone does (run f3, 219 ends short by up
# to 17.0 ps), and setup at the response outputs 22.1 ps worse at the slow
# corner (run m1). The touch-up repairs hold at these inputs against a
# reference flat_hold_offset ps earlier, and setup at these outputs against
# one flat_setup_offset ps earlier, with the outputs' budget of the
# constraints (lane_out). Only the request fields that are loaded into the
# lane buffers and the fill data take the offset, since each bit loads one
# register with over 200 ps of setup to spare: padded as well, l2req_ready
# took 9.7 ps of setup from the L2 output register's write bit (run m2).
# With the address, context and id bits left out, flat timing read hold at
# six lane buffer entries from req?_va up to 2.7 ps short (run a4).
set flat_hold_offset 20.0
set flat_hold_inputs {req?_data* req?_mask* req?_va* req?_ctx* req?_id* l2fill_data*}
set flat_setup_offset 26.0
set flat_setup_outputs {resp?_valid resp?_data* resp?_id*}

# Hold cells whose chain keeps more than trim_hold_margin ps of hold at both
# corners go at the end of the touch-up, while it does, where their driver
# lies within trim_reach um of their loads (flow/hold_trim.tcl). The slack
# counts from flat timing's reference at every input, which lay 19.9 to
# 20.0 ps before the top's own at the fast corner in run f3.
set trim_hold_margin 10.0
set trim_reach 20.0
set trim_hold_names {^(hold|pad_hold_|eco_hold)[0-9_]}
set trim_flat_inputs {req* resp?_ready l2fill* l2req_ready sd_* scan_in* scan_en test_mode}
set trim_flat_offset 20.0

# clock gates whose registers come later than this after the mean are hung
# on an earlier net of the tree (flow/clock.tcl)
set late_gate 30.0

# Channels between the partitions and the die edge stay under 10 um even after
# place_macro moves a partition by up to a track pitch to put its pins on tracks.
set channel 9.8

# The store half of the lane cluster (two slots of data and mask for each
# lane, and the store register) needs about 1,700 um2 of hub at the top's
# placement density, 120% of the hub above the channel between the bank
# rows, so its pins start this far below that channel.
set store_reach 30.0

# the response pins stacked above and below u_resp's west end reach this far
set response_stack 4.0

proc partition_size {pattern} {
    set names [instances_of $pattern]
    if {[llength $names] == 0} {
        error "no instance of $pattern"
    }
    macro_size [lindex $names 0]
}

# Rows from the north: the two upper banks, the two lower banks and u_resp,
# with a channel above each row and one below u_resp. The hub is the west
# channel, vc and ec run beside the banks, and every region of the top is a
# channel.
proc block_outline {area} {
    global channel block_margin
    lassign [partition_size l1_bank] bank_width bank_height
    set resp_height [lindex [partition_size l1_resp] 1]
    set width [expr {3 * $channel + 2 * $bank_width - 2 * $block_margin}]
    set height [expr {4 * $channel + 2 * $bank_height + $resp_height - 2 * $block_margin}]
    list $width $height
}

proc block_macros {x0 y0 x1 y1} {
    global channel site_width row_height block_margin
    lassign [partition_size l1_bank] bank_width bank_height
    set resp_height [lindex [partition_size l1_resp] 1]

    set west [expr {$x0 + [snap_down [expr {$channel - $block_margin}] $site_width]}]
    set east [expr {$west + [snap_down [expr {$bank_width + $channel}] $site_width]}]
    set resp_row [expr {$y0 + [snap_down [expr {$channel - $block_margin}] $row_height]}]
    set lower [expr {$resp_row + [snap_down [expr {$resp_height + $channel}] $row_height]}]
    set upper [expr {$lower + [snap_down [expr {$bank_height + $channel}] $row_height]}]

    # every bank returns south; the upper banks' returns cross the lower banks on M7
    place_macro -macro_name u_bank0 -location [list $west $upper] -orientation R0
    place_macro -macro_name u_bank1 -location [list $east $upper] -orientation R0
    place_macro -macro_name u_bank2 -location [list $west $lower] -orientation R0
    place_macro -macro_name u_bank3 -location [list $east $lower] -orientation R0
    place_macro -macro_name u_resp -location [list $west $resp_row] -orientation R0
}

proc instance_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

# The shootdown handshake registers sit under their pins in the south channel.
# The range registers stay free, since they drive all four banks.
proc block_regions {x0 y0 x1 y1} {
    global channel block_margin macro_halo response_stack
    set band [expr {$channel - $block_margin - 1.0}]
    lassign [shootdown_pin_span [expr {$x1 + $block_margin}]] from to
    fence shootdown_handshake [list $from $y0 $to [expr {$y0 + $band}]] \
        {u_sd.sd_ready* u_sd.sd_ack* u_sd.state*}

    # The L2 output register sits in the north channel under the L2
    # request pins. Other L2 logic is left to the placer: fenced as well,
    # the fill register, the request queues and the store data queues
    # crowded the north-east corner, and the repair and hold cells of the
    # fill port were pushed down ec, which then carried over 1,000 nets.
    lassign [instance_box u_bank1] - - - bank1_north
    lassign [l2_request_pin_span [expr {$x1 + $block_margin}]] from to
    fence l2_output [list [expr {$from - 10.0}] [expr {$bank1_north + $macro_halo}] [expr {$to + 10.0}] $y1] \
        {u_l2_request.l2req_* u_l2_request.u_out_gate.*}

    absorb_glue 4

    keep_returns

    # The lane cluster fills the hub to the placement density, and what it
    # spilled into the mouth of the channel between the bank rows overflowed
    # that channel (run v2), which the requests of u_bank1 and the clock
    # trunk cross. Global placement keeps out of the mouth, so the spill
    # goes to the hub's quieter ends, and repairs may still use it.
    lassign [instance_box u_bank2] - - - lower_north
    lassign [instance_box u_bank0] upper_west upper_south - -
    set mouth [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value \
        [list $x0 $lower_north [expr {$upper_west + 60.0}] $upper_south] {expr {round($value * 1000)}}]]
    $mouth setSoft 1

    # The L2 region's queues spilled from the north-east corner down ec
    # beside u_bank1, whose wires then overflowed ec with the fill bus of
    # u_bank3 (runs v3, v4). Global placement keeps out of ec below the
    # region's top 40 um, so the spill goes west along the north channel.
    # Kept out of all of ec, the region overflowed the north channel by
    # 13,503 tracks (run w6), and held to 40% in that top 40 um it left the
    # router 3,821 violations there (run w7).
    lassign [instance_box u_bank1] - bank1_south bank1_east bank1_north
    set ec_lane [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value \
        [list $bank1_east $bank1_south $x1 [expr {$bank1_north - 40.0}]] {expr {round($value * 1000)}}]]
    $ec_lane setSoft 1

    # Each bank's fill and L2 pins, 320 on 56 um of its east edge, and the
    # facing pass pins across vc, leave the router no room to reach them
    # with cells packed against them: the route of run w1 ended with 882
    # violations, most at u_bank1's fill pins in ec. Global placement keeps
    # 3 um in front of those spans free.
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        lassign [instance_box $bank] west south east north
        foreach {left right} [list [expr {$east}] [expr {$east + 3.0}] [expr {$west - 3.0}] $west] {
            if {$right > $x1 || $left < $x0 + 9.0} {
                continue
            }
            set keep [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value \
                [list $left [expr {$north - 56.0}] $right $north] {expr {round($value * 1000)}}]]
            $keep setSoft 1
        }
    }

    lassign [instance_box u_resp] resp_west resp_south - resp_north
    response_buffers [list $x0 [expr {$resp_south - $response_stack}] [expr {$resp_west - $macro_halo}] \
        [expr {$resp_north + $response_stack}]]
}

# The returns run from each bank's pins to u_resp's with no cell between:
# the upper banks' returns cross the lower banks on M7, where no repeater
# can stand, and the bank drives that wire's load (its constraints). A
# repeater would stand in a channel and take the wire round through it.
proc keep_returns {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_bank* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ret_* [[$iterm getMTerm] getName]]} {
                continue
            }
            $net setDoNotTouch 1
            incr count
        }
    }
    puts "returns: $count nets kept free of repeaters"
}

# Every response that u_resp drives straight to a port gets a buffer of the
# top, in the west channel beside u_resp, which holds no other logic.
proc response_buffers {box} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set region [odb::dbRegion_create $block response_exit]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region response_exit]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match resp* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[$driver getInst] getName] ne "u_resp"} {
            continue
        }
        set buffer [odb::dbInst_create $block $master response_buffer_$count]
        set inner [odb::dbNet_create $block response_exit_$count]
        $driver disconnect
        $driver connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
        $group addInst $buffer
        incr count
    }
    if {$count == 0} {
        error "no response port is driven by u_resp"
    }
    puts "response exit: $count port buffers"
}

proc lane_ports {pattern} {
    set buses {}
    foreach lane {0 1 2 3} {
        lappend buses [ports_of [string map [list @ $lane] $pattern]]
    }
    interleave $buses
}

# Each response pin of the top faces the pin of u_resp that drives it. The
# pins on u_resp's west edge get a top pin at the same height and on the same
# layer, so their wires cross the hub straight. The pins on the west ends of
# u_resp's north and south edges are stacked on the west edge from u_resp's
# corners outwards, the nearest pin first, so that their wires turn into the
# hub without crossing one another.
proc response_pins {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [instance_box u_resp] resp_west resp_south - resp_north
    set west {}
    set north {}
    set south {}
    foreach iterm [[[ord::get_db_block] findInst u_resp] getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match resp* $name]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        if {$x < $resp_west + 0.5} {
            lappend west [list $name $y $layer]
        } elseif {$y > ($resp_south + $resp_north) / 2} {
            lappend north [list $name $x]
        } else {
            lappend south [list $name $x]
        }
    }

    foreach pin $west {
        lassign $pin name y layer
        set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.2 $width] \
            -force_to_die_boundary
    }

    # With M2, M4 and M6 in turn, a pin every 0.043 um leaves one free M6
    # track between pins on M6, and the stacks stay near the channels
    # between u_resp and the banks, whose rows the wires run along.
    set step 0.043
    set north [lmap pin [lsort -real -index 1 $north] {lindex $pin 0}]
    set south [lmap pin [lsort -real -decreasing -index 1 $south] {lindex $pin 0}]
    set top [expr {$resp_north + 0.1 + $step * [llength $north]}]
    set bottom [expr {$resp_south - 0.1 - $step * [llength $south]}]
    place_edge_pins $north west [expr {$resp_north + 0.1}] $top {M2 M4 M6}
    place_edge_pins $south west $bottom [expr {$resp_south - 0.1}] {M2 M4 M6}
    list $bottom $top
}

proc block_pins {width height} {
    global store_reach
    # West, from the south: the responses beside u_resp, then the request
    # fields of the four lanes up to the channel between the bank rows, the
    # clock and reset at that channel, and the store data and masks above
    # them up to the north channel, which takes the store data east. Every
    # bus has the four lanes interleaved bit by bit.
    lassign [response_pins] bottom top
    lassign [instance_box u_bank2] - - - lower_north
    lassign [instance_box u_bank0] - upper_south - -
    set middle [expr {($lower_north + $upper_south) / 2}]
    place_edge_pins [ports_of clk] west [expr {$middle - 0.6}] [expr {$middle - 0.1}] {M4}
    place_edge_pins [ports_of rst_n] west [expr {$middle + 0.1}] [expr {$middle + 0.6}] {M4}
    set fields [concat [lane_ports req@_valid] [lane_ports req@_ready] [lane_ports req@_store] \
        [lane_ports req@_id*] [lane_ports req@_ctx*] [lane_ports req@_va*]]
    place_edge_pins $fields west [expr {$top + 1.0}] [expr {$lower_north - $store_reach}] {M4 M6}
    set data [concat [lane_ports req@_mask*] [lane_ports req@_data*]]
    set below [lrange $data 0 [expr {int([llength $data] * $store_reach / ($height - $upper_south + $store_reach)) - 1}]]
    set above [lrange $data [llength $below] end]
    place_edge_pins $below west [expr {$lower_north - $store_reach + 1.0}] [expr {$lower_north - 1.0}] {M4 M6}
    place_edge_pins $above west [expr {$upper_south + 1.0}] [expr {$height - 2.0}] {M4 M6}

    # North: the fill port at the east end, over ec, and the L2 requests
    # west of it, over the output register, which sits under them.
    place_edge_pins [ports_of l2req_*] north {*}[l2_request_pin_span $width] {M5 M7}
    place_edge_pins [ports_of l2fill_*] north {*}[fill_pin_span $width] {M5 M7}

    # south: test, then APB with its clock and reset, then shootdown
    set south [concat [ports_of scan_in*] [ports_of scan_out*] [ports_of scan_en] [ports_of test_mode] \
        [ports_of apb_clk] [ports_of apb_rst_n] [ports_of apb_*]]
    place_edge_pins [unique $south] south 20.0 [lindex [shootdown_pin_span $width] 0] {M5}
    place_edge_pins [ports_of sd_*] south {*}[shootdown_pin_span $width] {M5}

    check_pins_placed
}

proc l2_request_pin_span {width} {
    list [expr {$width - 66.0}] [expr {$width - 24.0}]
}

proc fill_pin_span {width} {
    list [expr {$width - 22.0}] [expr {$width - 1.0}]
}

proc shootdown_pin_span {width} {
    list [expr {$width - 110.0}] [expr {$width - 20.0}]
}

proc unique {names} {
    set seen {}
    set kept {}
    foreach name $names {
        if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend kept $name
        }
    }
    return $kept
}

# one chain for each clock, so that no chain crosses between clocks
proc block_scan_chains {} {
    global sync_first_stage
    set chains {}
    foreach {clock scan_in scan_out} {clk scan_in[10] scan_out[10] apb_clk scan_in[11] scan_out[11]} {
        set domain {}
        foreach cell [all_registers -clock $clock -cells] {
            dict set domain [[sta::sta_to_db_inst $cell] getName] 1
        }
        set flops {}
        foreach inst [scan_flops] {
            if {[dict exists $domain [$inst getName]]} {
                lappend flops $inst
            }
        }
        set units [order_by_clock [scan_units $flops $sync_first_stage] 10.0]
        lappend chains [list $scan_in $scan_out [concat {*}$units]]
    }
    return $chains
}

# Sign-off's drop analysis draws all the current of a partition at the middle
# of its M6 supply pins, and a 0.288 um pin drops 1.3 ohm a micron on the way
# there. The M7 pairs therefore keep their pitch, but the pair nearest each
# partition's middle is moved onto it, so that its two straps cross the pins
# 0.352 um either side of that point.
proc supply_strap_offsets {offset pitch width spacing} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set core_west [expr {double([$core xMin]) / $dbu}]
    set core_east [expr {double([$core xMax]) / $dbu}]
    set half [expr {$width + $spacing / 2.0}]

    set middles {}
    for {set x [expr {$core_west + $offset + $half - $width / 2.0}]} {$x + $half <= $core_east} \
            {set x [expr {$x + $pitch}]} {
        lappend middles $x
    }

    set moved {}
    foreach name [concat [instances_of l1_bank] [instances_of l1_resp]] {
        set box [[[[ord::get_db_block] findInst $name] findITerm VDD] getBBox]
        set middle [expr {round(([$box xMin] + [$box xMax]) / 2.0) / double($dbu)}]
        set nearest 0
        for {set index 1} {$index < [llength $middles]} {incr index} {
            if {abs([lindex $middles $index] - $middle) < abs([lindex $middles $nearest] - $middle)} {
                set nearest $index
            }
        }
        if {[dict exists $moved $nearest] && abs([lindex $middles $nearest] - $middle) > 0.01} {
            error "$name and [dict get $moved $nearest] are too close in x to have an M7 pair each"
        }
        dict set moved $nearest $name
        lset middles $nearest $middle
    }

    lmap x $middles {expr {$x - $half + $width / 2.0 - $core_west}}
}
