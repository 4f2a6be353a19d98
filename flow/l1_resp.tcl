set block_margin 1.08
set utilization 0.54
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6
set macro_halo 2.0
set place_density 0.66
set sync_first_stage *.meta*

# The partition spans both bank columns and the channel between them, so the
# bank returns cross one channel straight into it.
source $::env(BUILD_DIR)/l1_bank/floorplan/outline.tcl
set bank_width [lindex $outline(l1_bank) 0]
set bank_channel 10.0
set response_corner 20.0

proc block_outline {area} {
    global utilization bank_width bank_channel block_margin
    set width [expr {2 * $bank_width + $bank_channel - 2 * $block_margin}]
    list $width [expr {$area / $utilization / $width}]
}

# The output registers of the lanes sit at the west end beside the response
# pins, and each skid buffer's credit register beside its bank's credit pin,
# which has the shortest budget of the partition.
proc block_regions {x0 y0 x1 y1} {
    global bank_width bank_channel response_corner
    fence lane_outputs [list $x0 $y0 [expr {$x0 + $response_corner + 10.0}] $y1] {g_lane?*?.u_lane.resp_*}

    set from [lindex [return_pin_span $bank_width] 0]
    set shift [expr {$bank_width + $bank_channel}]
    foreach bank {0 1 2 3} {
        set left [expr {$from - 2.0 + ($bank % 2) * $shift}]
        set box [expr {$bank < 2 ? [list $left [expr {$y1 - 6.0}] [expr {$left + 8.0}] $y1] \
                                  : [list $left $y0 [expr {$left + 8.0}] [expr {$y0 + 6.0}]]}]
        fence credit$bank $box [list g_bank?${bank}?.u_skid.credit*]
    }
}

proc bank_returns {bank} {
    concat \
        [ports_of ret${bank}_valid] [ports_of ret${bank}_credit] [ports_of ret${bank}_lane*] \
        [ports_of ret${bank}_id*] [ports_of ret${bank}_offset*] [ports_of ret${bank}_data*]
}

proc block_pins {width height} {
    global bank_width bank_channel response_corner

    # returns: each bank's pins lie right across the channel from its own
    lassign [return_pin_span $bank_width] from to
    set shift [expr {$bank_width + $bank_channel}]
    place_edge_pins [bank_returns 0] north $from $to {M5}
    place_edge_pins [bank_returns 1] north [expr {$from + $shift}] [expr {$to + $shift}] {M5}
    place_edge_pins [bank_returns 2] south $from $to {M5}
    place_edge_pins [bank_returns 3] south [expr {$from + $shift}] [expr {$to + $shift}] {M5}

    # Responses leave bit by bit with the lanes interleaved, over the west
    # edge and the west ends of the north and south edges, each part taking
    # its share by the pins that its layers hold.
    set lanes {}
    foreach lane {0 1 2 3} {
        lappend lanes [concat [ports_of resp${lane}_valid] [ports_of resp${lane}_ready] \
            [ports_of resp${lane}_id*] [ports_of resp${lane}_data*]]
    }
    set order [interleave $lanes]
    set corner_share [expr {$response_corner * (1 / 0.096 + 1 / 0.072)}]
    set edge_share [expr {$height * (1 / 0.096 + 1 / 0.128)}]
    set corner_count [expr {int(round([llength $order] * $corner_share / (2 * $corner_share + $edge_share)))}]
    set north [lrange $order 0 [expr {$corner_count - 1}]]
    set west [lrange $order $corner_count end-$corner_count]
    set south [lrange $order end-[expr {$corner_count - 1}] end]
    place_edge_pins [lreverse $north] north 0.5 $response_corner {M5 M3}
    place_edge_pins [lreverse $west] west 0.5 [expr {$height - 0.5}] {M4 M6}
    place_edge_pins $south south 0.5 $response_corner {M5 M3}

    set east [concat [ports_of clk] [ports_of rst_n] [ports_of scan_en] [ports_of test_mode] \
        [ports_of scan_in*] [ports_of scan_out*]]
    place_edge_pins $east east 2.0 [expr {$height - 2.0}] {M4}

    check_pins_placed
}

proc block_scan_chains {} {
    global sync_first_stage
    set units [order_by_location [scan_units [scan_flops] $sync_first_stage] 5.0]
    set chains [split_units $units 2]
    list \
        [list scan_in[0] scan_out[0] [lindex $chains 0]] \
        [list scan_in[1] scan_out[1] [lindex $chains 1]]
}
