set block_margin 1.08
set utilization 0.54
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6
set macro_halo 2.0
set place_density 0.66
set output_reach 45.0
set output_pitch 9.0
set output_column 4.0
set sync_first_stage *.meta*

# Hold is repaired 10 ps past the uncertainty after the tree and on global
# routes, because flat timing across the hierarchy reads hold inside a
# partition a few ps worse than the partition alone.
set repair_hold_margin 10.0

# the ECO stage pads hold with test_mode high as well, to this margin
set shift_hold_margin 10.0

# The partition spans both bank columns and the channel between them, so the
# bank returns cross one channel straight into it.
source $::env(BUILD_DIR)/l1_bank/floorplan/outline.tcl
set bank_width [lindex $outline(l1_bank) 0]
set bank_channel 10.0
set response_corner 4.0

proc block_outline {area} {
    global utilization bank_width bank_channel block_margin
    set width [expr {2 * $bank_width + $bank_channel - 2 * $block_margin}]
    list $width [expr {$area / $utilization / $width}]
}

# The output registers and their port buffers stand in narrow columns at the
# west end, with the rotators and repair buffers in the gaps. The placer keeps
# every cell outside a group out of its region, so a solid region here sent
# each response bit east to its buffer and back. Each credit register sits
# beside its pin, which has the shortest budget of the partition.
proc block_regions {x0 y0 x1 y1} {
    global bank_width bank_channel output_reach output_pitch output_column

    set boxes {}
    for {set left $x0} {$left < $x0 + $output_reach} {set left [expr {$left + $output_pitch}]} {
        lappend boxes $left $y0 [expr {$left + $output_column}] $y1
    }
    set drivers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match resp* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                }
            }
        }
    }
    fence_cells lane_outputs $boxes [concat [fan_in_cone $drivers] [cells_named g_lane?*?.u_lane.resp_*]]

    # Both banks of a column return over the north edge, so the credit
    # registers of a column share one box beside their pins. The box is cut
    # back to the gap between lane columns, because sign-off's legality check
    # fails a register placed where two regions overlap, which the layout
    # tool's own check lets pass.
    set from [lindex [return_pin_span $bank_width] 0]
    set shift [expr {$bank_width + $bank_channel}]
    foreach column {0 1} {
        set left [expr {$from - 2.0 + $column * $shift}]
        set right [expr {$left + 10.0}]
        set middle [expr {($left + $right) / 2}]
        foreach {lane_left lane_bottom lane_right lane_top} $boxes {
            if {$lane_left < $right && $lane_right > $left} {
                if {$lane_left < $middle} {
                    set left [expr {max($left, $lane_right)}]
                } else {
                    set right [expr {min($right, $lane_left)}]
                }
            }
        }
        if {$right - $left < 2.0} {
            error "no room for the credit registers of column $column beside the lane columns"
        }
        fence credit$column [list $left [expr {$y1 - 6.0}] $right $y1] \
            [list g_bank?${column}?.u_skid.credit* g_bank?[expr {$column + 2}]?.u_skid.credit*]
    }
}

proc cells_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map [list "\\" ""] [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# the cells that drive the given ones, back to registers and ports
proc fan_in_cone {cells} {
    set cone [dict create]
    set frontier $cells
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            if {[dict exists $cone $inst] || [[$inst getMaster] isSequential]} {
                continue
            }
            dict set cone $inst 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend next [$driver getInst]
                    }
                }
            }
        }
        set frontier $next
    }
    dict keys $cone
}

proc fence_cells {name boxes cells} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach {left bottom right top} $boxes {
        odb::dbBox_create $region {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $cells {
        $group addInst $inst
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    puts [format "fence %s: %d cells, %.0f um2 in %d boxes" $name [llength $cells] $area [expr {[llength $boxes] / 4}]]
}

proc bank_returns {bank} {
    concat \
        [ports_of ret${bank}_valid] [ports_of ret${bank}_credit] [ports_of ret${bank}_lane*] \
        [ports_of ret${bank}_id*] [ports_of ret${bank}_offset*] [ports_of ret${bank}_data*]
}

proc block_pins {width height} {
    global bank_width bank_channel response_corner

    # Returns: every bank returns over the north edge, each column under its
    # own two banks. The south bank's wires cross one channel straight on
    # M5, and the north bank's come down over it on M7, so the two banks'
    # pins alternate, M5 for the south bank and M3 for the north one.
    lassign [return_pin_span $bank_width] from to
    set shift [expr {$bank_width + $bank_channel}]
    place_edge_pins [interleave [list [bank_returns 2] [bank_returns 0]]] north $from $to {M5 M3}
    place_edge_pins [interleave [list [bank_returns 3] [bank_returns 1]]] north [expr {$from + $shift}] [expr {$to + $shift}] {M5 M3}

    # Responses leave bit by bit with the lanes interleaved, over the west
    # edge and the west ends of the north and south edges, each part taking
    # its share by the pins that its layers hold. On the west edge a pin may
    # take any M4 or M6 track, since each wire crosses the hub straight on
    # its own track, so that few responses turn into the channels beside
    # u_resp, which hold about 340 horizontal tracks.
    set lanes {}
    foreach lane {0 1 2 3} {
        lappend lanes [concat [ports_of resp${lane}_valid] [ports_of resp${lane}_ready] \
            [ports_of resp${lane}_id*] [ports_of resp${lane}_data*]]
    }
    set order [interleave $lanes]
    set corner_share [expr {$response_corner * (1 / 0.096 + 1 / 0.072)}]
    set edge_share [expr {$height * (1 / 0.048 + 1 / 0.064)}]
    set corner_count [expr {int(round([llength $order] * $corner_share / (2 * $corner_share + $edge_share)))}]
    set north [lrange $order 0 [expr {$corner_count - 1}]]
    set west [lrange $order $corner_count end-$corner_count]
    set south [lrange $order end-[expr {$corner_count - 1}] end]
    place_edge_pins [lreverse $north] north 0.5 $response_corner {M5 M3}
    place_track_pins [lreverse $west] 0.5 [expr {$height - 0.5}] {M4 M6}
    place_edge_pins $south south 0.5 $response_corner {M5 M3}

    # The clock and reset enter in the middle of the north edge, between the
    # two columns' returns, so that the top's tree reaches them down vc and
    # the partition's own tree is half as long as from one end.
    set middle [expr {($to + $from + $shift) / 2.0}]
    place_edge_pins [concat [ports_of clk] [ports_of rst_n]] north [expr {$middle - 0.5}] [expr {$middle + 0.5}] {M5}

    set east [concat [ports_of scan_en] [ports_of test_mode] [ports_of scan_in*] [ports_of scan_out*]]
    place_edge_pins $east east 2.0 [expr {$height - 2.0}] {M4}

    check_pins_placed
}

# Pins on the west edge, on tracks of the given layers between from and to,
# spread evenly over all those tracks in the order given from the bottom.
proc place_track_pins {names from to layers} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set slots {}
    foreach layer $layers {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        foreach y [$grid getGridY] {
            set y [expr {double($y) / $dbu}]
            if {$y >= $from && $y <= $to} {
                lappend slots [list $y $layer]
            }
        }
    }
    set slots [lsort -real -index 0 $slots]
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "$count pins do not fit on [llength $slots] tracks of $layers between $from and $to"
    }
    set i 0
    foreach name $names {
        lassign [lindex $slots [expr {int($i * double([llength $slots]) / $count)}]] y layer
        set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.2 $width] -force_to_die_boundary
        incr i
    }
}

proc block_scan_chains {} {
    global sync_first_stage
    set units [order_by_clock [scan_units [scan_flops] $sync_first_stage] 5.0]
    set chains [split_units $units 2]
    list \
        [list scan_in[0] scan_out[0] [lindex $chains 0]] \
        [list scan_in[1] scan_out[1] [lindex $chains 1]]
}
