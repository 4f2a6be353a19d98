proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan flop takes the place and the name of the plain one, so that
# registers still pair by name with the netlist of synthesis.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped for scan flops"
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's two stages stay next to each other, first stage ahead, so
# that the first stage feeds nothing but its own second stage.
proc scan_units {flops first_stage_pattern} {
    set units {}
    set seconds {}
    foreach inst $flops {
        set name [$inst getName]
        if {[string match $first_stage_pattern $name]} {
            set prefix [string range $name 0 [string last . $name]]
            set second ""
            foreach other $flops {
                set other_name [$other getName]
                if {$other ne $inst && [string first $prefix $other_name] == 0} {
                    set second $other
                }
            }
            if {$second eq ""} {
                error "scan: no second stage found for $name"
            }
            lappend units [list $inst $second]
            lappend seconds $second
        }
    }
    foreach inst $flops {
        if {$inst in $seconds} {
            continue
        }
        if {[lsearch -exact -index 0 $units $inst] >= 0} {
            continue
        }
        lappend units [list $inst]
    }
    return $units
}

# serpentine order over horizontal bands
proc order_by_location {units band} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set keyed {}
    foreach unit $units {
        lassign [inst_center [lindex $unit 0]] x y
        set row [expr {int($y / ($band * $dbu))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Serpentine order within each clock net, the nets taken as the serpentine
# first meets them. A scan link has no logic, so the skew between its two
# flops decides its hold. Links between two clock gates were up to 43 ps
# apart in u_resp, where the location order alone left 4,265 of the 9,713
# links short of the hold margin after the tree.
proc order_by_clock {units band} {
    set groups [dict create]
    foreach unit [order_by_location $units $band] {
        dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    concat {*}[dict values $groups]
}

# cut the ordered units into equal runs of flops
proc split_units {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set done 0
    foreach unit $units {
        lappend chain {*}$unit
        incr done [llength $unit]
        if {[llength $chains] < $count - 1 && $done * $count >= $total * ([llength $chains] + 1)} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

proc stitch_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]
    set previous [port_net $scan_in]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $previous
        }
    }

    # the port leaves its tie cell for the last flop of the chain
    set bterm [$block findBTerm $scan_out]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[llength [$old getITerms]] == 1 && [string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
    puts "scan: $scan_in to $scan_out through [llength $flops] flops"
}

# take the scan outputs off, for an equivalence check against the RTL
proc remove_scan_outputs {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
