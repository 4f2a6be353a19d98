set block_margin 1.08
set utilization 0.56
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6
set macro_halo 2.0
set place_density 0.68
set sync_first_stage *.meta*

# logic beside the memories: west of the data macros (tags, request
# registers), east of them (fill and L2 queue) and between each facing pair
set west_logic 20.0
set east_logic 14.0
set request_band {2.0 19.0}

proc block_outline {area} {
    global utilization
    set side [expr {sqrt($area / $utilization)}]
    list $side $side
}

proc block_macros {x0 y0 x1 y1} {
    global west_logic east_logic site_width row_height request_band

    # Data: two facing pairs along the north edge, pins toward the channel
    # between them. Macros 0 and 2 hold the low half of a sector in the two
    # pairs, so they face one channel with their way select and 1 and 3
    # face the other.
    set data [instances_of fakeram_256x128]
    if {[llength $data] > 0} {
        if {[llength $data] != 4} {
            error "expected four data macros, found [llength $data]"
        }
        lassign [macro_size [lindex $data 0]] width height
        # the two middle macros abut back to back, and their M4 pins break the spacing rule unless two sites apart
        set gap [expr {2 * $site_width}]
        set channel [expr {($x1 - $x0 - 4 * $width - $west_logic - $east_logic - $gap) / 2}]
        if {$channel < 8.0} {
            error "outline too narrow for the data macros: channel $channel um"
        }
        set y [expr {$y0 + [snap_down [expr {$y1 - $y0 - $height}] $row_height]}]
        set offsets [list 0 [expr {$width + $channel}] [expr {2 * $width + $channel + $gap}] [expr {3 * $width + 2 * $channel + $gap}]]
        set data [lmap i {0 2 1 3} {lindex $data $i}]
        foreach name $data offset $offsets orient {MY R0 MY R0} {
            set x [expr {$x0 + [snap [expr {$west_logic + $offset}] $site_width]}]
            place_macro -macro_name $name -location [list $x $y] -orientation $orient
        }
    }

    # tags: a column on the west edge just above the request pins
    set tags [instances_of fakeram_32x46]
    if {[llength $tags] > 0} {
        lassign [macro_size [lindex $tags 0]] width height
        set y [expr {[lindex $request_band 1] + 2.0}]
        foreach name $tags {
            set y [expr {$y0 + [snap [expr {$y - $y0}] $row_height]}]
            place_macro -macro_name $name -location [list $x0 $y] -orientation MY
            set y [expr {$y + $height + 2 * $row_height}]
        }
    }
}

proc block_pins {width height} {
    global request_band

    set west [concat \
        [ports_of req_valid] [ports_of req_store] [ports_of req_lane*] [ports_of req_id*] \
        [ports_of req_sector*] [ports_of req_offset*] [ports_of req_set*] [ports_of req_tag*] \
        [ports_of req_ctx*] [ports_of req_credit] [ports_of clk] [ports_of rst_n]]
    place_edge_pins $west west {*}$request_band {M4}

    set south [concat \
        [ports_of ret_valid] [ports_of ret_credit] [ports_of ret_lane*] [ports_of ret_id*] \
        [ports_of ret_offset*] [ports_of ret_data*]]
    place_edge_pins $south south {*}[return_pin_span $width] {M5}

    # east, from the south end: test, status, shootdown, L2 queue, fill
    set east [concat \
        [ports_of scan_en] [ports_of test_mode] [ports_of scan_in*] [ports_of scan_out*] \
        [ports_of enable] [ports_of init_done] [ports_of olt_count*] [ports_of ev_*] \
        [ports_of sd_*] [ports_of l2_*] [ports_of fill_*]]
    place_edge_pins $east east 2.0 [expr {$height - 2.0}] {M4}

    check_pins_placed
}

proc block_scan_chains {} {
    global sync_first_stage
    set units [order_by_location [scan_units [scan_flops] $sync_first_stage] 10.0]
    set chains [split_units $units 2]
    list \
        [list scan_in[0] scan_out[0] [lindex $chains 0]] \
        [list scan_in[1] scan_out[1] [lindex $chains 1]]
}
