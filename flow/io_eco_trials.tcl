# Global-route trials of the I/O ECO stage's pins and moves
#
# flow/io_eco.tcl sources this file when IO_ECO_TRIAL names a trial (make
# io-eco-trial-NAME). The stage then skips the repair of the lane ports,
# places the L2 pins and moves its cells as usual, applies the trial's own
# change, routes the changed nets globally, reports the cuts below and
# stops before detailed routing. Nothing is written back. The trials and
# their results are in runs/io_eco.rst (run i16).
#
# trials
#   base   the cuts of the base database, before any pin moves
#   L      the stage as it is
#   M      the buffer and delay cells behind each moved L2 input cell follow it
#   N O P  the request data and mask bits whose output register lies west of
#          228, 245 or 262 um leave the north channel: a buffer under the
#          register in the channel between the bank rows takes the wire
#          down on M7 over u_bank1, and the pin moves below the other L2 pins
#   Q R S T  the fill cluster's cells at the north-east corner move down ec
#            (from x, from y, by dy in um: 270 331 40, 270 333.4 60,
#            270 333.4 12, 283.3 333.4 20)
#   U      the whole cluster at the corner, from the north edge down to
#          y = 285 um in ec and from x = 270 um in the north channel, spread
#          over ec from y = 200 um up to u_bank1's north edge, as a base
#          floorplan with the fill register lower in ec would place it
#   U_base the same on the base database, with its pins in place
#   V      the address and context pins right under the other request pins,
#          and the fill pins below them, so that the address and context
#          registers move beside their leaf buffer at the corner

set trial $::env(IO_ECO_TRIAL)
set trial_settings {
    base {}
    L {}
    M {chain_offset 1.5}
    N {split_x 228}
    O {split_x 245}
    P {split_x 262}
    Q {corner {270 331 40}}
    R {corner {270 333.4 60}}
    S {corner {270 333.4 12}}
    T {corner {283.3 333.4 20}}
    U {spread {285 200}}
    U_base {spread {285 200}}
    V {pin_groups {
        {l2req_data* l2req_mask* l2req_valid l2req_write l2req_tag* l2req_ready} 1 0
        {l2req_va* l2req_ctx*} 2 0
        {l2fill_*} 3 0
    }}
}
if {![dict exists $trial_settings $trial]} {
    error "unknown I/O ECO trial $trial"
}
set trial_setting [dict get $trial_settings $trial]

# Nets that cross the north channel at each x, and ec at each y, by the
# layer direction of their guides, counted by kind: nets on an L2 request
# port (req) or fill port (fillpin), nets that touch the fill register or
# its hold pads (fill), the new nets of trials N to P (split), and others.
proc trial_cuts {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bank [[$block findInst u_bank1] getBBox]
    set top [[$block getDieArea] yMax]
    set counts {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set kind other
        foreach bterm [$net getBTerms] {
            if {[string match l2req_* [$bterm getName]]} {
                set kind req
            } elseif {[string match l2fill_* [$bterm getName]]} {
                set kind fillpin
            }
        }
        if {$kind eq "other"} {
            foreach iterm [$net getITerms] {
                if {[regexp {^(u_fill\.|pad_hold)} [[$iterm getInst] getName]]} {
                    set kind fill
                }
            }
        }
        if {[string match io_eco_split* [$net getName]]} {
            set kind split
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
            set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$layer in {M2 M4 M6} && $y_mid > [$bank yMax] && $y_mid < $top} {
                foreach x {240 255 265 270 275 280 283.3 287 291} {
                    set at [expr {round($x * $dbu)}]
                    if {[$box xMin] < $at && [$box xMax] > $at} {
                        dict set counts "north channel x $x" $kind [$net getName] 1
                    }
                }
            }
            if {$layer in {M3 M5 M7} && $x_mid > [$bank xMax]} {
                foreach y {205 230 250 270 285 300 315 330} {
                    set at [expr {round($y * $dbu)}]
                    if {[$box yMin] < $at && [$box yMax] > $at} {
                        dict set counts "ec y $y" $kind [$net getName] 1
                    }
                }
            }
        }
    }
    # IO_ECO_TRIAL_DUMP names one cut whose other nets are written out
    if {[info exists ::env(IO_ECO_TRIAL_DUMP)] && [dict exists $counts $::env(IO_ECO_TRIAL_DUMP) other]} {
        set file [open $::stage_dir/cut_other.txt w]
        foreach name [dict keys [dict get $counts $::env(IO_ECO_TRIAL_DUMP) other]] {
            set ends [lmap iterm [[$block findNet $name] getITerms] {
                string cat [[$iterm getInst] getName] @ [lmap c [[$iterm getInst] getLocation] {expr {$c / $dbu}}]
            }]
            puts $file "$name: $ends"
        }
        close $file
    }
    foreach cut [lsort -dictionary [dict keys $counts]] {
        set line "io_eco trial $::trial: $cut:"
        set total 0
        foreach kind {req fillpin fill split other} {
            if {[dict exists $counts $cut $kind]} {
                set count [dict size [dict get $counts $cut $kind]]
                append line " $kind $count"
                incr total $count
            }
        }
        puts "$line, $total nets"
    }
}

# the buffer and delay cells behind the moved input cells, breadth first,
# each level chain_offset um further west of the core's east edge
proc trial_chains {offset} {
    upvar #0 input_cells input_cells block block core core dbu dbu
    set chain_cells {}
    set frontier [dict keys $input_cells]
    set depth 0
    while {[llength $frontier] > 0 && $depth < 10} {
        set next {}
        foreach name $frontier {
            set source [$block findInst $name]
            set y [lindex [$source getLocation] 1]
            set out NULL
            foreach iterm [$source getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
                    set out [$iterm getNet]
                }
            }
            if {$out eq "NULL"} {
                continue
            }
            foreach iterm [$out getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || [$inst getPlacementStatus] ne "PLACED" ||
                        ![regexp {^(BUFx|HB)} [$master getName]] ||
                        [dict exists $input_cells [$inst getName]] || [dict exists $chain_cells [$inst getName]]} {
                    continue
                }
                set shift [expr {round($offset * $dbu * ($depth + 1))}]
                trial_place $inst [expr {[$core xMax] - [$master getWidth] - $shift}] $y
                dict set chain_cells [$inst getName] 1
                lappend next [$inst getName]
            }
        }
        set frontier $next
        incr depth
    }
    puts "io_eco trial $::trial: [dict size $chain_cells] buffer and delay cells moved behind the input cells"
    set input_cells [dict merge $input_cells $chain_cells]
}

# The cells that trials Q to U may move, as instance, name, x and y: placed
# standard cells, but for the clock tree's cells, the input cells that the
# stage moved beside their pins and the L2 request register.
proc trial_movable {input_cells} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {![$master isBlock] && [$inst getPlacementStatus] eq "PLACED" && [$master getType] eq "CORE" &&
                ![string match clkbuf* $name] && ![string match *u_icg* $name] &&
                ![dict exists $input_cells $name] && ![string match u_l2_request.* $name]} {
            lappend cells $inst $name {*}[$inst getLocation]
        }
    }
    return $cells
}

# a cell out of its fence, if it has one, and to its new place
proc trial_place {inst x y} {
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
    }
    $inst setLocation $x $y
}

# the fill cluster's cells at the corner, down ec by dy um
proc trial_corner {from_x from_y dy} {
    upvar #0 input_cells input_cells block block dbu dbu
    set bank [[$block findInst u_bank1] getBBox]
    set cut [expr {[$bank xMax] - 2 * $dbu}]
    set x0 [expr {round($from_x * $dbu)}]
    set y0 [expr {round($from_y * $dbu)}]
    set shift [expr {round($dy * $dbu)}]
    set moved {}
    foreach {inst name x y} [trial_movable $input_cells] {
        if {$x < $x0 || $y < $y0 || ($x < $cut && ![regexp {^(u_fill|pad_hold|hold)} $name])} {
            continue
        }
        trial_place $inst [expr {max($x, [$bank xMax] + 300)}] [expr {$y - $shift}]
        dict set moved $name 1
    }
    puts "io_eco trial $::trial: [dict size $moved] corner cells moved down by $dy um"
    set input_cells [dict merge $input_cells $moved]
}

# the cluster at the corner spread down ec, keeping its order: cells in ec
# above from_y and in the north channel east of x = 270 um map linearly
# onto ec between to_y and u_bank1's north edge
proc trial_spread {from_y to_y} {
    upvar #0 input_cells input_cells block block dbu dbu
    set bank [[$block findInst u_bank1] getBBox]
    set top [[$block getDieArea] yMax]
    set y0 [expr {round($from_y * $dbu)}]
    set y1 [expr {round($to_y * $dbu)}]
    set x0 [expr {270 * $dbu}]
    set ec_west [expr {[$bank xMax] + 300}]
    set ec_east [expr {[[$block getCoreArea] xMax] - 2 * $dbu}]
    set moved {}
    foreach {inst name x y} [trial_movable $input_cells] {
        if {$x >= [$bank xMax] && $y >= $y0} {
            set new_x $x
        } elseif {$x >= $x0 && $y >= [$bank yMax]} {
            set new_x [expr {$ec_west + ($x - $x0) * ($ec_east - $ec_west) / ([$bank xMax] - $x0)}]
        } else {
            continue
        }
        trial_place $inst $new_x [expr {$y1 + ($y - $y0) * ([$bank yMax] - $y1) / ($top - $y0)}]
        dict set moved $name 1
    }
    puts "io_eco trial $::trial: [dict size $moved] cells of the corner spread over ec from y $to_y um"
    set input_cells [dict merge $input_cells $moved]
    return $moved
}

# request bits through the channel between the bank rows
proc trial_split {split_x} {
    upvar #0 block block dbu dbu die die east east tech tech l2_ports l2_ports \
        pin_heights pin_heights tracks tracks register_cells register_cells
    set west_of [expr {round($split_x * $dbu)}]
    set upper [[$block findInst u_bank1] getBBox]
    set lower [[$block findInst u_bank3] getBBox]
    set channel_y [expr {([$upper yMin] + [$lower yMax]) / 2}]
    set lowest [tcl::mathfunc::min {*}[dict values $pin_heights]]
    set split {}
    foreach name $l2_ports {
        if {![regexp {^l2req_(data|mask)\[} $name]} {
            continue
        }
        set net [[$block findBTerm $name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set x [lindex [[$iterm getInst] getLocation] 0]
                if {$x < $west_of} {
                    lappend split [list $name $x $net]
                }
            }
        }
    }
    # pins from 2 um under the lowest L2 pin down, the westernmost register lowest
    set free [lmap track $tracks {
        if {[lindex $track 0] >= $lowest - 2 * $dbu} continue
        set track
    }]
    set index 0
    foreach entry [lsort -integer -decreasing -index 1 $split] {
        lassign $entry name x net
        lassign [lindex $free $index] y layer
        incr index
        set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
        place_pin -pin_name $name -layer $layer -location [list [expr {double($east) / $dbu}] [expr {double($y) / $dbu}]] \
            -pin_size [list 0.2 $width] -force_to_die_boundary
        set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_R \
            -location [list [expr {double($x) / $dbu}] [expr {double($channel_y) / $dbu}]] \
            -buffer_name io_eco_split -net_name io_eco_split]
        dict set register_cells [get_name $buffer] 1
    }
    puts "io_eco trial $::trial: [llength $split] request pins moved below the other L2 pins, with a buffer each in the channel between the bank rows"
}

proc io_eco_trial_hook {point} {
    set setting $::trial_setting
    switch $point {
        base {
            if {$::trial eq "base"} {
                trial_cuts
                exit
            }
            if {$::trial eq "U_base"} {
                set ::input_cells {}
                set moved [trial_spread {*}[dict get $setting spread]]
                legalize $moved
                global_route -start_incremental
                reroute [cell_nets [dict keys $moved]] trial_base 0
            }
        }
        pins {
            if {[dict exists $setting pin_groups]} {
                set ::pin_groups [dict get $setting pin_groups]
            }
        }
        inputs {
            if {[dict exists $setting chain_offset]} {
                trial_chains [dict get $setting chain_offset]
            }
            if {[dict exists $setting corner]} {
                trial_corner {*}[dict get $setting corner]
            }
            if {[dict exists $setting spread]} {
                trial_spread {*}[dict get $setting spread]
            }
        }
        registers {
            if {[dict exists $setting split_x]} {
                trial_split [dict get $setting split_x]
            }
        }
        routed {
            trial_cuts
            exit
        }
    }
}
