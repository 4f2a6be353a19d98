source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# A database that stopped on overflow has no routes, so it is routed here
# with the flow's layers and capacity and the overflow accepted.
set routed 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        set routed 1
        break
    }
}
if {!$routed} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment M2-M6 0.25
    global_route -allow_congestion -verbose -congestion_report_file $stage_dir/channels.congestion.rpt
}

proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}

lassign [box_of u_bank0] b0x0 b0y0 b0x1 b0y1
lassign [box_of u_bank1] b1x0 b1y0 b1x1 b1y1
lassign [box_of u_bank2] b2x0 b2y0 b2x1 b2y1
lassign [box_of u_bank3] b3x0 b3y0 b3x1 b3y1
lassign [box_of u_resp] rx0 ry0 rx1 ry1
set die [$block getDieArea]
set dx0 [expr {double([$die xMin]) / $dbu}]
set dy0 [expr {double([$die yMin]) / $dbu}]
set dx1 [expr {double([$die xMax]) / $dbu}]
set dy1 [expr {double([$die yMax]) / $dbu}]

# A cut is a line across a channel: x for a cut through a horizontal
# channel, y for one through a vertical channel, with the span of the
# channel along it, and the layers that cross it. A band over a partition
# counts M7 alone.
set horizontal {M2 M4 M6}
set vertical {M3 M5 M7}
set quarter [expr {($b1x1 - $b1x0) / 4}]
set cuts [list \
    [list north_bank0_mid      x [expr {($b0x0 + $b0x1) / 2}] $b0y1 $dy1 $horizontal] \
    [list north_bank1_west     x [expr {$b1x0 + $quarter}] $b1y1 $dy1 $horizontal] \
    [list north_bank1_mid      x [expr {$b1x0 + 2 * $quarter}] $b1y1 $dy1 $horizontal] \
    [list north_bank1_east     x [expr {$b1x1 - $quarter}] $b1y1 $dy1 $horizontal] \
    [list rows_hub_overflow    x [expr {$b0x0 + 20.0}] $b2y1 $b0y0 $horizontal] \
    [list rows_bank0_mid       x [expr {($b0x0 + $b0x1) / 2}] $b2y1 $b0y0 $horizontal] \
    [list rows_bank1_mid       x [expr {($b1x0 + $b1x1) / 2}] $b3y1 $b1y0 $horizontal] \
    [list rows_bank1_east      x [expr {$b1x1 - $quarter}] $b3y1 $b1y0 $horizontal] \
    [list above_resp_bank2     x [expr {($b2x0 + $b2x1) / 2}] $ry1 $b2y0 $horizontal] \
    [list above_resp_bank3     x [expr {($b3x0 + $b3x1) / 2}] $ry1 $b3y0 $horizontal] \
    [list south_west           x [expr {(3 * $rx0 + $rx1) / 4}] $dy0 $ry0 $horizontal] \
    [list south_east           x [expr {($rx0 + 3 * $rx1) / 4}] $dy0 $ry0 $horizontal] \
    [list response_exit        x [expr {($dx0 + $rx0) / 2}] [expr {$ry0 - 4.0}] [expr {$ry1 + 4.0}] $horizontal] \
    [list hub_bank0_upper      y [expr {$b0y0 + 3 * ($b0y1 - $b0y0) / 4}] $dx0 $b0x0 $vertical] \
    [list hub_bank0_lower      y [expr {$b0y0 + ($b0y1 - $b0y0) / 4}] $dx0 $b0x0 $vertical] \
    [list hub_bank2_upper      y [expr {$b2y0 + 3 * ($b2y1 - $b2y0) / 4}] $dx0 $b2x0 $vertical] \
    [list hub_bank2_lower      y [expr {$b2y0 + ($b2y1 - $b2y0) / 4}] $dx0 $b2x0 $vertical] \
    [list vc_bank0             y [expr {($b0y0 + $b0y1) / 2}] $b0x1 $b1x0 $vertical] \
    [list vc_bank2_upper       y [expr {$b2y0 + 3 * ($b2y1 - $b2y0) / 4}] $b2x1 $b3x0 $vertical] \
    [list vc_bank2_lower       y [expr {$b2y0 + ($b2y1 - $b2y0) / 4}] $b2x1 $b3x0 $vertical] \
    [list ec_bank1_upper       y [expr {$b1y0 + 3 * ($b1y1 - $b1y0) / 4}] $b1x1 $dx1 $vertical] \
    [list ec_bank1_lower       y [expr {$b1y0 + ($b1y1 - $b1y0) / 4}] $b1x1 $dx1 $vertical] \
    [list ec_bank3             y [expr {($b3y0 + $b3y1) / 2}] $b3x1 $dx1 $vertical] \
    [list m7_over_bank2        y [expr {($b2y0 + $b2y1) / 2}] $b2x0 $b2x1 {M7}] \
    [list m7_over_bank3        y [expr {($b3y0 + $b3y1) / 2}] $b3x0 $b3x1 {M7}] \
    [list m7_band_bank1        y [expr {($b1y0 + $b1y1) / 2}] [expr {$b1x1 - 45.0}] [expr {$b1x1 - 20.0}] {M7}] \
    [list m7_over_bank1        y [expr {($b1y0 + $b1y1) / 2}] $b1x0 $b1x1 {M7}] \
    [list m7_over_resp         y [expr {($ry0 + $ry1) / 2}] $rx0 $rx1 {M7}]]

# tracks of a layer across a cut, less those under the supply straps
proc layer_tracks {layer direction from to} {
    global dbu block
    set grid [$block findTrackGrid $layer]
    set coordinates [expr {$direction eq "x" ? [$grid getGridY] : [$grid getGridX]}]
    set count 0
    foreach value $coordinates {
        set value [expr {$value / double($dbu)}]
        if {$value > $from && $value < $to} {
            incr count
        }
    }
    return $count
}

proc strap_tracks {layer direction position from to} {
    global dbu block
    set pitch [expr {[$layer getPitch] / double($dbu)}]
    set covered 0.0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
                    continue
                }
                set x0 [expr {[$shape xMin] / double($dbu)}]
                set y0 [expr {[$shape yMin] / double($dbu)}]
                set x1 [expr {[$shape xMax] / double($dbu)}]
                set y1 [expr {[$shape yMax] / double($dbu)}]
                if {$direction eq "x"} {
                    if {$x0 <= $position && $x1 >= $position} {
                        set covered [expr {$covered + max(0.0, min($y1, $to) - max($y0, $from))}]
                    }
                } elseif {$y0 <= $position && $y1 >= $position} {
                    set covered [expr {$covered + max(0.0, min($x1, $to) - max($x0, $from))}]
                }
            }
        }
    }
    expr {int(ceil($covered / $pitch))}
}

# Each net is named by the cell that drives it, found through buffers and
# inverters, so that repair buffers do not hide where a bus comes from.
proc source_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        if {![tree_cell $inst]} {
            return [string map [list "\\" ""] [$inst getName]]
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set net $input
    }
    return "deep"
}

proc bus_of {source} {
    if {[regexp {^(u_bank[0-3])/l2_} $source -> bank]} {
        return "l2 request $bank"
    }
    if {[regexp {^(u_bank[0-3])/(fill_credit|req_credit|sd_done|ret_)} $source -> bank pin]} {
        return "$bank $pin"
    }
    if {[regexp {^(u_bank[0-3]|u_resp)/} $source -> inst]} {
        return "$inst other"
    }
    if {[string match u_store_register.* $source]} {
        return "store data"
    }
    if {[string match u_fill.* $source]} {
        return fill
    }
    if {[regexp {^port (l2fill|req|resp|apb|sd|scan|l2req)} $source -> port]} {
        return "port $port"
    }
    if {[string match port* $source]} {
        return $source
    }
    if {[regexp {^u_l2_request\.g_bank\[([0-9])\]\.(u_[a-z_]+)} $source -> bank queue]} {
        return "l2 region bank $bank $queue"
    }
    if {[regexp {^u_l2_request\.(l2req_[a-z]+)} $source -> register]} {
        return "l2 region output $register"
    }
    if {[string match u_l2_request.* $source]} {
        return "l2 region arbiter"
    }
    if {[regexp {^(u_[a-z0-9_]+)\.} $source -> inst]} {
        return $inst
    }
    if {[regexp {^(g_bank\[[0-9]\])\.(u_[a-z_]+)} $source -> bank inst]} {
        return "$bank.$inst"
    }
    return other
}

# guides by layer, read once
set guides {}
foreach layer {M2 M3 M4 M5 M6 M7} {
    dict set guides $layer {}
}
foreach net [$block getNets] {
    set name [$net getName]
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {[dict exists $guides $layer]} {
            set box [$guide getBox]
            dict lappend guides $layer $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# the router's share of each layer, after the global route's adjustment
set router_share {M2 0.75 M3 0.75 M4 0.75 M5 0.75 M6 0.75 M7 1.0}

set report [open $stage_dir/channels.rpt w]
puts $report [format "%-18s %-4s %8s %7s %7s %7s %7s %7s" cut layer position tracks straps usable nets use%]
set crossings {}
foreach cut $cuts {
    lassign $cut name direction position from to layers
    set demand {}
    foreach layer $layers {
        dict set demand $layer {}
    }
    set cut_position [expr {round($position * $dbu)}]
    foreach layer $layers {
        foreach {net x0 y0 x1 y1} [dict get $guides $layer] {
            if {$direction eq "x"} {
                set across [expr {$x0 < $cut_position && $x1 > $cut_position}]
                set along [expr {($y0 + $y1) / 2.0 / $dbu}]
            } else {
                set across [expr {$y0 < $cut_position && $y1 > $cut_position}]
                set along [expr {($x0 + $x1) / 2.0 / $dbu}]
            }
            if {$across && $along > $from && $along < $to} {
                dict lappend demand $layer $net
            }
        }
    }
    set total_nets {}
    set total_usable 0
    foreach layer $layers {
        set tech_layer [$tech findLayer $layer]
        set tracks [layer_tracks $tech_layer $direction $from $to]
        set straps [strap_tracks $tech_layer $direction $position $from $to]
        set usable [expr {int(($tracks - $straps) * [dict get $router_share $layer])}]
        set nets [lsort -unique [dict get $demand $layer]]
        incr total_usable $usable
        lappend total_nets {*}$nets
        puts $report [format "%-18s %-4s %8.1f %7d %7d %7d %7d %6.0f%%" $name $layer $position $tracks $straps $usable \
            [llength $nets] [expr {100.0 * [llength $nets] / max($usable, 1)}]]
    }
    set total_nets [lsort -unique $total_nets]
    puts $report [format "%-18s %-4s %8s %7s %7s %7d %7d %6.0f%%" $name all [format "%.1f-%.1f" $from $to] "" "" \
        $total_usable [llength $total_nets] [expr {100.0 * [llength $total_nets] / max($total_usable, 1)}]]
    dict set crossings $name $total_nets
}

# the buses behind the nets of the crowded cuts
foreach name {north_bank1_east rows_hub_overflow rows_bank1_east above_resp_bank3 response_exit hub_bank2_upper vc_bank2_upper ec_bank1_lower m7_over_bank2 m7_band_bank1} {
    set buses {}
    set examples {}
    foreach net_name [dict get $crossings $name] {
        set source [source_of [$block findNet $net_name]]
        set bus [bus_of $source]
        dict incr buses $bus
        if {![dict exists $examples $bus]} {
            dict set examples $bus $source
        }
    }
    puts $report "\n$name by source"
    foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $buses] {
        puts $report [format "  %-36s %5d  %s" $bus $count [dict get $examples $bus]]
    }
}
close $report
puts "channels: report in $stage_dir/channels.rpt"

# timing on these routes, when the flow stopped before its own
if {!$routed} {
    set ::clock_tree_built 1
    read_constraints
    define_corners_slow_fast
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    report_corners channels
}
