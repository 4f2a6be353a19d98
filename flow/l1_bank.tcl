set block_margin 1.08
set utilization 0.56
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6
set macro_halo 2.0
set place_density 0.68
set sync_first_stage *.meta*

# Hold is repaired 10 ps past the uncertainty after the tree and on global
# routes, because flat timing across the hierarchy reads hold inside a
# partition a few ps worse than the partition alone.
set repair_hold_margin 10.0

# logic beside the memories: west of the data macros (tags, request
# registers), east of them (fill and L2 queue) and between each facing pair
set west_logic 20.0
set east_logic 14.0
set request_band {2.0 19.0}
set fill_pin_span 40.0
set status_pin_end 14.0
set shootdown_band {70.0 100.0}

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
    global request_band fill_pin_span status_pin_end shootdown_band

    set west [concat \
        [ports_of req_valid] [ports_of req_store] [ports_of req_lane*] [ports_of req_id*] \
        [ports_of req_sector*] [ports_of req_offset*] [ports_of req_set*] [ports_of req_tag*] \
        [ports_of req_ctx*] [ports_of req_credit]]
    place_edge_pins $west west {*}$request_band {M4}

    # The clock enters in the middle of the west edge rather than beside the
    # requests in the corner, which shortens the tree's longest branch and so
    # the share of its latency that the derates count against each path.
    set middle [expr {$height / 2.0}]
    place_edge_pins [concat [ports_of clk] [ports_of rst_n]] west [expr {$middle - 0.5}] [expr {$middle + 0.5}] {M4}

    set south [concat \
        [ports_of ret_valid] [ports_of ret_credit] [ports_of ret_lane*] [ports_of ret_id*] \
        [ports_of ret_offset*] [ports_of ret_data*]]
    place_edge_pins $south south {*}[return_pin_span $width] {M5}

    # East, from the end beside u_resp: status and test, then the L2 queue,
    # then the fill beats along the far 40 um, beside the data macros. The
    # fill and L2 region of the top lies at the far end of each bank row.
    set other [concat \
        [ports_of enable] [ports_of init_done] [ports_of olt_count*] [ports_of ev_*] \
        [ports_of scan_en] [ports_of test_mode] [ports_of scan_in*] [ports_of scan_out*]]
    place_edge_pins $other east 2.0 $status_pin_end {M4}
    place_edge_pins [ports_of l2_*] east [expr {$height - $fill_pin_span - 14.0}] [expr {$height - $fill_pin_span - 2.0}] {M4}
    set fill [ports_of fill_*]
    place_edge_pins $fill east [expr {$height - $fill_pin_span}] [expr {$height - 2.0}] {M4}

    # West: the shootdown above the tag macros, and the beats passed on to
    # the neighbouring bank, each at the height of the fill pin that it
    # repeats, so that they cross the channel between the banks straight.
    place_edge_pins [ports_of sd_*] west {*}$shootdown_band {M4}
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    foreach name $fill {
        set twin [string map {fill_ pass_} $name]
        set bterm [$block findBTerm $twin]
        if {$bterm eq "NULL"} {
            continue
        }
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set width [expr {double([[[ord::get_db_tech] findLayer M4] getWidth]) / $dbu}]
        place_pin -pin_name $twin -layer M4 -location [list 0 $y] -pin_size [list 0.2 $width] -force_to_die_boundary
    }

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
