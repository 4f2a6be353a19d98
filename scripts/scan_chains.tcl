set top $::env(CHAIN_TOP)
set expected $::env(CHAIN_COUNT)
set owners $::env(CHAIN_OWNERS)

foreach library $::env(CHAIN_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(CHAIN_NETLISTS) {
    read_verilog $netlist
}
link_design $top

proc fail {message} {
    puts "FAIL scan_chains: $message"
    exit 1
}

proc is_scan_cell {cell} {
    expr {$cell ne "NULL" && [$cell find_liberty_port SI] ne "NULL" && [$cell find_liberty_port SE] ne "NULL"}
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

# scan inputs and scan outputs that a pin drives through buffers and inverters, with the inversions on the way
proc next_stops {driver inversions} {
    set stops {}
    set queue [list [list $driver $inversions]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item from parity
        set connected [$from connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {$pin eq $from} {
                continue
            }
            if {[$pin is_top_level_port]} {
                if {[string match scan_out* [get_full_name $pin]]} {
                    lappend stops [list $pin $parity]
                }
                continue
            }
            if {![$pin is_leaf] || ![$pin is_load]} {
                continue
            }
            set cell [[$pin instance] liberty_cell]
            if {$cell eq "NULL"} {
                continue
            }
            if {[$cell is_buffer] || [$cell is_inverter]} {
                foreach output [driver_pins [$pin instance]] {
                    lappend queue [list $output [expr {$parity + [$cell is_inverter]}]]
                }
            } elseif {[is_scan_cell $cell] && [$pin port_name] eq "SI"} {
                lappend stops [list $pin $parity]
            }
        }
        $connected finish
    }
    return $stops
}

# every scan flop of the design, so that a flop left off all chains shows
set scan_masters {}
foreach cell [get_lib_cells */*] {
    if {[is_scan_cell $cell]} {
        dict set scan_masters [get_name $cell] 1
    }
}
set scan_flops 0
foreach instance [get_cells -hierarchical *] {
    if {[dict exists $scan_masters [get_property $instance ref_name]]} {
        incr scan_flops
    }
}

set inputs 0
while {[sta::find_pin "scan_in\[$inputs\]"] ne "NULL"} {
    incr inputs
}
if {$inputs != $expected} {
    fail "$expected chains expected, the top has $inputs scan inputs"
}

set arguments {}
set on_chains 0
set visited {}
for {set chain 0} {$chain < $expected} {incr chain} {
    set drivers [list [list [sta::find_pin "scan_in\[$chain\]"] 0]]
    set length 0
    set end ""
    while {$end eq ""} {
        set stops {}
        foreach driver $drivers {
            lappend stops {*}[next_stops {*}$driver]
        }
        if {[llength $stops] == 0} {
            fail "chain $chain is broken after $length flops: nothing follows [get_full_name [lindex $drivers 0 0]]"
        }
        if {[llength $stops] > 1} {
            set names [lmap stop $stops {get_full_name [lindex $stop 0]}]
            fail "chain $chain forks after $length flops into [join $names {, }]"
        }
        lassign [lindex $stops 0] pin inversions
        if {[$pin is_top_level_port]} {
            set end [get_full_name $pin]
            break
        }
        set flop [$pin instance]
        set name [get_full_name $flop]
        if {[dict exists $visited $name]} {
            fail "chain $chain loops back to $name"
        }
        dict set visited $name $chain
        incr length
        if {[llength $owners] > 0} {
            set owner [lindex [split $name /] 0]
            if {[string first / $name] < 0 || $owner ni $owners} {
                set owner $top
            }
            if {$owner ne [lindex $owners $chain]} {
                fail "chain $chain should stay in [lindex $owners $chain], but its flop $length is $name"
            }
        }
        set drivers {}
        foreach output [driver_pins $flop] {
            switch -- [$output port_name] {
                Q {
                    lappend drivers [list $output $inversions]
                }
                QN {
                    lappend drivers [list $output [expr {$inversions + 1}]]
                }
            }
        }
        if {[llength $drivers] == 0} {
            fail "chain $chain: $name has no Q or QN output"
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain starts at scan_in\[$chain\] and ends at $end"
    }
    if {$length == 0} {
        fail "chain $chain holds no flop"
    }
    set invert [expr {$inversions % 2}]
    puts [format "chain %2d: %5d flops, %s" $chain $length [expr {$invert ? "inverting" : "true"}]]
    lappend arguments "+chain_length_$chain=$length" "+chain_invert_$chain=$invert"
    incr on_chains $length
}

if {$on_chains != $scan_flops} {
    fail "$on_chains flops on $expected chains, but the design holds $scan_flops scan flops"
}

set file [open $::env(CHAIN_ARGS) w]
puts $file [join $arguments \n]
close $file
puts "PASS scan_chains: $expected chains through all $scan_flops scan flops"
