source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(INPUT_DB)
read_constraints
define_corners_slow_fast
set_clock_wires

# Each SRAM gets a BUFx12f at its clock pin before the tree is built, and
# the builder balances that buffer with the registers. Left on the clock
# net, the SRAMs get a macro tree of their own, clocked well ahead of the
# registers. Hung on a tree net once the tree stands, their feed cells load
# that net and make every register under it late. Hardened partitions at the
# top leave the net here and are hung on the tree below.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set memory_clock [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
set block_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $root} {
        error "[$inst getName] is not clocked from the clk port"
    }
    $pin disconnect
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
        lappend block_pins $pin
        continue
    }
    set cell [odb::dbInst_create $block $memory_clock memory_clock$index]
    set net [odb::dbNet_create $block memory_clock${index}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $root
    [$cell findITerm Y] connect $net
    $pin connect $net
    set box [$pin getBBox]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    incr index
}
detailed_placement

# tree
set period [get_property [get_clocks clk] period]
clock_tree_synthesis -max_skew [expr {0.05 * $period}]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_cell {master name input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $inst
}

# leaf cells of the free-running part of the tree, reached from the root
# through buffers and inverters alone, never through a clock gate
set leaves {}
set nets [list $root]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![tree_cell $inst]} {
            continue
        }
        set next [output_net $inst]
        if {$next eq "NULL"} {
            continue
        }
        lappend nets $next
        foreach load [$next getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
}
if {[llength $leaves] == 0 && [llength $block_pins] > 0} {
    error "no leaf of the tree drives a register from the root net [$root getName]"
}

# mean late arrival at the register clock pins, slow corner
estimate_parasitics -placement
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
set register_arrival [expr {$sum / $count}]
puts "clock: mean register arrival [format %.1f $register_arrival]"

# The builder balances a clock gate's registers against the free ones only
# coarsely: the L2 output register came 65 ps after the mean (run t3), past
# sign-off's bound of 47 ps for port registers. A gate whose registers come
# more than late_gate ps after the mean (flow/LEVEL.tcl) is hung on an
# earlier net among its ancestors, the one that brings them closest to the
# mean. This comes before the partitions are fed, which aim at the mean.
proc gated_clock_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend pins [get_pins [$inst getName]/CLK]
            } elseif {[tree_cell $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $pins
}

if {[info exists late_gate]} {
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set pins [gated_clock_pins $gate]
        if {[llength $pins] == 0} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set mean [mean_arrival $pins]
        if {$mean - $register_arrival <= $late_gate} {
            continue
        }
        set before $mean
        set best [list [expr {abs($mean - $register_arrival)}] $net $mean]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![tree_cell $driver]} {
                break
            }
            set net [[$driver findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            set mean [mean_arrival $pins]
            if {abs($mean - $register_arrival) < [lindex $best 0]} {
                set best [list [expr {abs($mean - $register_arrival)}] $net $mean]
            }
            if {$mean < $register_arrival} {
                break
            }
        }
        lassign $best gap net mean
        $clock_pin disconnect
        $clock_pin connect $net
        puts "clock: gate [$gate getName] on [$net getName], its registers from [format %.1f $before] to [format %.1f $mean]"
    }
    estimate_parasitics -placement
    set register_arrival [mean_arrival [lmap pin [get_pins -hierarchical */CLK] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set pin
    }]]
    puts "clock: mean register arrival [format %.1f $register_arrival] after the gates"
}

# A hardened partition at the top is hung on the tree through two strong
# buffers, one on a tree net and one at its clock pin. The tree net is
# picked among the ancestors of the nearest leaf, from the leaf upward, as
# the one that brings the partition's own registers closest to the mean
# register arrival of the top, that is its clock pin closest to that mean
# less the partition's insertion delay.
set index 0
foreach pin $block_pins {
    set target [expr {$register_arrival - [insertion_delay [[[$pin getInst] getMaster] getName]]}]
    lassign [pin_center $pin] x y
    set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {list [distance $leaf $x $y] $leaf}]] 0 1]
    regexp {_ASAP7_75t_[A-Z]+$} [[$nearest getMaster] getName] flavour
    set master [[ord::get_db] findMaster BUFx12f$flavour]
    set partition [[$pin getInst] getName]

    set far [new_cell $master block_clock_feed$index [[$nearest findITerm A] getNet]]
    set near [new_cell $master block_clock$index [[$far findITerm Y] getNet]]
    $pin connect [[$near findITerm Y] getNet]
    place_at $near $x $y

    set best ""
    set early ""
    set net [[$nearest findITerm A] getNet]
    while {$net ne "NULL"} {
        [$far findITerm A] disconnect
        [$far findITerm A] connect $net
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getInst] eq $far} continue
            list [distance [$iterm getInst] $x $y] [$iterm getInst]
        }]
        set anchor [lindex [lsort -real -index 0 $loads] 0 1]
        place_at $far {*}[$anchor getLocation]
        estimate_parasitics -placement
        set arrival [get_property [get_pins $partition/clk] arrival_max_rise]
        puts "clock: $partition from [$net getName] at [format %.1f $arrival], target [format %.1f $target]"
        set gap [expr {abs($arrival - $target)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net $anchor]
        }
        if {$arrival < $target} {
            set early [list $net $anchor]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![tree_cell $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    lassign $best gap net anchor
    [$far findITerm A] disconnect
    [$far findITerm A] connect $net
    place_at $far {*}[$anchor getLocation]

    # The levels of the tree lie 30 to 50 ps apart, so the size of the cell
    # that drives the long wire to the partition takes up the rest.
    set best ""
    foreach size {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f} {
        $far swapMaster [[ord::get_db] findMaster $size$flavour]
        estimate_parasitics -placement
        set arrival [get_property [get_pins $partition/clk] arrival_max_rise]
        set gap [expr {abs($arrival - $target)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $size $arrival]
        }
    }
    $far swapMaster [[ord::get_db] findMaster [lindex $best 1]$flavour]
    lassign $best gap size arrival

    # Where no net comes within 15 ps, the latest net that is early feeds
    # the partition through added buffers, one at a time, up to the target.
    if {$gap > 15.0 && $early ne ""} {
        lassign $early early_net early_anchor
        [$far findITerm A] disconnect
        [$far findITerm A] connect $early_net
        place_at $far {*}[$early_anchor getLocation]
        $far swapMaster [[ord::get_db] findMaster BUFx12f$flavour]
        set delays {}
        estimate_parasitics -placement
        set late [get_property [get_pins $partition/clk] arrival_max_rise]
        while {$late < $target - 10.0 && [llength $delays] < 8} {
            set input [[$near findITerm A] getNet]
            set delay [new_cell [[ord::get_db] findMaster BUFx6f$flavour] block_clock_delay${index}_[llength $delays] $input]
            [$near findITerm A] disconnect
            [$near findITerm A] connect [[$delay findITerm Y] getNet]
            place_at $delay {*}[$far getLocation]
            lappend delays $delay
            estimate_parasitics -placement
            set late [get_property [get_pins $partition/clk] arrival_max_rise]
        }
        if {abs($late - $target) < $gap} {
            set net $early_net
            set size "BUFx12f and [llength $delays] delay buffers"
            set arrival $late
        } else {
            [$near findITerm A] disconnect
            [$near findITerm A] connect [[$far findITerm Y] getNet]
            foreach delay $delays {
                set delay_net [[$delay findITerm Y] getNet]
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
            }
            [$far findITerm A] disconnect
            [$far findITerm A] connect $net
            place_at $far {*}[$anchor getLocation]
            $far swapMaster [[ord::get_db] findMaster $size$flavour]
        }
    }
    puts "clock: $partition fed from [$net getName] through $size at [format %.1f $arrival]"
    incr index
}
global_connect

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_constraints
set_clock_wires
set_propagated_clock [all_clocks]

# Every input that switches must meet a buffer before any logic, and
# placement left some on gates and registers. Repairs keep these buffers.
buffer_ports -inputs

# Hold at an input counts the early reference arrival against the late
# capture arrival, with no common path to credit, so at the top every input
# that loads registers asks for about 50 to 80 ps, and a bus between far
# branches of the tree asks for the skew between them. Repair pads each load
# on its own, so an input that loads two registers, or a store data bit that
# loads eight, takes two or eight chains. A level that sets pad_drivers
# (flow/LEVEL.tcl) first gives each net whose every path misses hold delay
# cells right after its driver, ahead of the fanout, as many as the miss
# asks for, where the setup slack keeps pad_setup_reserve after them and
# the net's pins lie within pad_reach um, since a delay cell is a weak
# driver (run w1: one that drove a fill pin's two far loads made a 572 ps
# edge and missed setup by 274 ps). Repair then takes what is left.
proc pad_driver {driver count} {
    set block [ord::get_db_block]
    set net [$driver getNet]
    regexp {_ASAP7_75t_[A-Z]+$} [[[$driver getInst] getMaster] getName] flavour
    if {![info exists flavour]} {
        set flavour _ASAP7_75t_R
    }
    set master [[ord::get_db] findMaster HB4xp67$flavour]
    set loads [lmap iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set iterm
    }]
    set ports [$net getBTerms]
    set input $net
    for {set i 0} {$i < $count} {incr i} {
        set name pad_hold_[incr ::pad_index]
        set cell [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $output
        $cell setLocation {*}[[$driver getInst] getLocation]
        $cell setPlacementStatus PLACED
        set input $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
}

# half the perimeter of the box round a net's pins, in um
proc net_span {net} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        return 0.0
    }
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

if {[info exists pad_drivers] && $pad_drivers} {
    estimate_parasitics -placement
    set ::pad_index 0
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [string match TAP* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
                continue
            }
            if {[net_span $net] > $pad_reach} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set hold [get_property $pin slack_min]
            if {$hold >= -$pad_hold_floor || [get_property $pin slack_max] < $pad_setup_reserve} {
                continue
            }
            lappend candidates [list $iterm [expr {min(3, int(ceil(-$hold / $pad_cell_delay)))}]]
        }
    }
    foreach candidate $candidates {
        pad_driver {*}$candidate
    }
    detailed_placement
    puts "clock: [llength $candidates] drivers padded with $::pad_index delay cells"
}


# Repair at both corners. Hold is repaired to repair_hold_margin beyond the
# SDC's own uncertainty (flow/LEVEL.tcl).
estimate_parasitics -placement
repair_design
repair_corners $repair_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage clock
report_stage clock
report_corners clock
report_cts -out_file $stage_dir/clock.cts.rpt

# Sign-off holds port registers to 5% of the period from the mean arrival.
# This reading, on placed wires with the late derate, has come out above
# sign-off's on the routed layout, so it is held to the same bound.
# A level that routes with overflow goes on past this bound too, and leaves
# the port skew to sign-off's clock check (port_skew_stops in flow/LEVEL.tcl).
set port_skew [report_port_skew clock]
if {$port_skew > 0.05 * $period} {
    set message "port registers clocked [format %.1f $port_skew] ps from the mean, over 5% of the period"
    if {[info exists port_skew_stops] && !$port_skew_stops} {
        puts "clock: $message"
    } else {
        error $message
    }
}
flow_checks clock 1
hook clock
