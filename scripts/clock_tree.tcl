set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set top $::env(CLOCK_TOP)
set partitions $::env(CLOCK_PARTITIONS)

foreach library $::env(CLOCK_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(CLOCK_NETLISTS) {
    read_verilog $netlist
}
# The router's timer reads a partition's parasitics by instance only into a
# hierarchy that it keeps, and OpenSTA keeps every hierarchy and takes no
# such option.
if {[info commands read_lef] ne ""} {
    link_design -hier $top
} else {
    link_design $top
}

set annotated 0
foreach entry $::env(CLOCK_PARASITICS) {
    lassign [split $entry =] instance spef
    if {$instance eq $top} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
    incr annotated
}

# record each clock-path slew limit as the constraints set it, so that computed values and clock lists are read exactly
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value ""
        set objects {}
        foreach argument $args {
            if {[string match -* $argument]} {
                continue
            }
            if {$value eq "" && [string is double -strict $argument]} {
                set value $argument
            } else {
                lappend objects {*}$argument
            }
        }
        lappend ::clock_path_limits [list $value $objects]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
worst_slack -max

proc level_of {pin} {
    set name [get_full_name $pin]
    set first [lindex [split $name /] 0]
    if {[string first / $name] > 0 && $first in $::partitions} {
        return $first
    }
    return $::top
}

proc driver_pins {instance} {
    set found {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

set levels [concat [list $top] $partitions]
set failures {}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]

    # walk the tree from the clock's sources to register and macro clock pins
    set tree_pins {}
    set sinks {}
    set buffers {}
    set gates {}
    set queue {}
    foreach source [get_property $clock sources] {
        set pin [sta::find_pin [get_full_name $source]]
        if {$pin ne "NULL"} {
            lappend queue $pin
            lappend tree_pins $pin
        }
    }
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue from]
        set connected [$from connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {$pin eq $from || ![$pin is_leaf] || ![$pin is_load]} {
                continue
            }
            set key [get_full_name $pin]
            if {[dict exists $seen $key]} {
                continue
            }
            dict set seen $key 1
            lappend tree_pins $pin
            set instance [$pin instance]
            set onward {}
            foreach output [driver_pins $instance] {
                if {[sta::is_clock $output]} {
                    lappend onward $output
                }
            }

            # a clock gate's clock pin counts as a register clock too, so cells that pass the clock on are tested first
            if {[llength $onward] > 0} {
                lappend queue {*}$onward
                lappend tree_pins {*}$onward
                set cell [$instance liberty_cell]
                if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                    dict lappend buffers [level_of $pin] [get_full_name $instance]
                } else {
                    dict lappend gates [level_of $pin] [get_full_name $instance]
                }
            } elseif {[get_property $pin is_register_clock] || [get_property $instance is_macro]} {
                lappend sinks $pin
            }
        }
        $connected finish
    }

    # insertion delay and skew by level, from the late rising arrival at each sink
    # OpenSTA passes no edge through an ICG whose test enable is held at 1, so gated sinks have no arrival in shift mode
    set all_arrivals {}
    foreach level $levels {
        set arrivals {}
        set untimed 0
        foreach sink $sinks {
            if {[level_of $sink] eq $level} {
                set arrival [get_property $sink arrival_max_rise]
                if {abs($arrival) < 1e20} {
                    lappend arrivals $arrival
                } else {
                    incr untimed
                }
            }
        }
        if {$untimed > 0} {
            puts "NOTE $mode $corner: $untimed $clock_name sinks in $level have no arrival and are left out"
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        lappend all_arrivals {*}$arrivals
        set level_buffers [expr {[dict exists $buffers $level] ? [llength [dict get $buffers $level]] : 0}]
        set level_gates [expr {[dict exists $gates $level] ? [llength [dict get $gates $level]] : 0}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "TABLE %-6s %-6s %-8s %-9s %6d %6d %5d %8.1f %8.1f %8.1f %7.1f" \
            $mode $corner $clock_name $level [llength $arrivals] $level_buffers $level_gates \
            $low $mean $high [expr {$high - $low}]]
        if {$level_buffers == 0} {
            lappend failures "no clock tree for $clock_name in $level"
        }
    }
    if {[llength $all_arrivals] == 0} {
        lappend failures "$clock_name reaches no register"
        continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
    set skew_limit [expr {$::env(CLOCK_SKEW_PCT) / 100.0 * $period}]
    puts [format "SKEW %-6s %-6s %-8s %8.1f %8.1f" $mode $corner $clock_name $skew $skew_limit]
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %.1f ps" $clock_name $skew $skew_limit]
    }

    # slew at every pin of the tree
    set worst_slew 0.0
    set worst_pin ""
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set limit ""
    foreach entry $::clock_path_limits {
        lassign $entry value objects
        set applies [expr {[llength $objects] == 0}]
        foreach object $objects {
            if {[catch {get_name $object} name]} {
                set name $object
            }
            if {$name eq $clock_name || [llength [get_clocks -quiet $name]] == 0} {
                set applies 1
            }
        }
        if {$applies} {
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    if {$limit eq ""} {
        puts [format "SLEW %-6s %-6s %-8s %8.1f %8s %6d %s" $mode $corner $clock_name $worst_slew none [llength $tree_pins] $worst_pin]
    } else {
        set over 0
        foreach pin $tree_pins {
            if {[get_property $pin slew_max] > $limit} {
                incr over
            }
        }
        puts [format "SLEW %-6s %-6s %-8s %8.1f %8.1f %6d %s" $mode $corner $clock_name $worst_slew $limit [llength $tree_pins] $worst_pin]
        if {$over > 0} {
            lappend failures [format "%s: %d clock-tree pins over the %.1f ps slew limit, worst %.1f ps at %s" \
                $clock_name $over $limit $worst_slew $worst_pin]
        }
    }
}

puts "PARASITICS $annotated"
foreach failure $failures {
    puts "PROBLEM $mode $corner: $failure"
}
puts "RESULT $mode $corner [llength $failures]"
