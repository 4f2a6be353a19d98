# Procedures of the ECO stages (flow/eco.tcl, flow/touchup.tcl) on a
# routed database.

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Only the named cells (a dict of names) are legalized. Every other cell is
# locked for the placer and set back to PLACED afterwards.
proc legalize {names} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# signal nets of the named cells
proc cell_nets {names} {
    set nets {}
    foreach name $names {
        lappend nets {*}[signal_nets [[ord::get_db_block] findInst $name]]
    }
    return $nets
}

proc count_markers {file} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "*violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![tree_cell $driver]} {
            return [expr {$driver eq "NULL" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc register_loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }
}

proc drop_idle_buffers {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![tree_cell $driver] || [llength [$net getITerms]] > 1} {
            return
        }
        set input [[$driver findITerm A] getNet]
        puts "eco: [$driver getName] left without loads, removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# the clock gates of the block, listed before any move
proc clock_gates {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set inst
    }
}

# the port registers (keys of offsets) that a clock gate's tree reaches
proc gate_port_registers {gate offsets} {
    set members {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set name [string map {\\ {}} [$inst getName]]
            if {[dict exists $offsets $name]} {
                lappend members $name
            } elseif {[tree_cell $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $members
}
