proc ports_of {pattern} {
    set names [lmap port [get_ports $pattern] {get_name $port}]
    if {[llength $names] == 0} {
        error "no port matches $pattern"
    }
    lsort -dictionary $names
}

# bit by bit, taking one bit from each bus in turn
proc interleave {buses} {
    set order {}
    set longest [tcl::mathfunc::max {*}[lmap bus $buses {llength $bus}]]
    for {set i 0} {$i < $longest} {incr i} {
        foreach bus $buses {
            if {$i < [llength $bus]} {
                lappend order [lindex $bus $i]
            }
        }
    }
    return $order
}

# A bank's returns and the pins of u_resp that take them share one span, so
# they face each other across the channel. The west 20 um of u_resp's north
# and south edges belong to the responses.
proc return_pin_span {bank_width} {
    list 22.0 [expr {$bank_width - 4.0}]
}

# Pins go at even steps from one end of the span to the other, in the order given,
# taking the layers in turn. Each pin is snapped to a track of its layer.
proc place_edge_pins {names edge from to layers} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set right [expr {double([$die xMax]) / $dbu}]
    set top [expr {double([$die yMax]) / $dbu}]
    set step [expr {double($to - $from) / $count}]

    foreach layer $layers {
        set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
        if {$step * [llength $layers] < 2 * $pitch} {
            error "$count pins do not fit on $edge between $from and $to on $layers"
        }
    }

    set i 0
    foreach name $names {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
        set along [expr {$from + ($i + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along];      set size [list 0.2 $width] }
            east  { set location [list $right $along]; set size [list 0.2 $width] }
            south { set location [list $along 0];      set size [list $width 0.2] }
            north { set location [list $along $top];   set size [list $width 0.2] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr i
    }
}

proc check_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$bterm getBPins]] == 0} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing] > 0} {
        error "ports without a pin: [lrange $missing 0 20]"
    }
}
