set level $::env(LEVEL)
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.tcl"}]

# targets of the plan, by level
set targets {
    l1_bank {
        utilization 0.56
        top_layer M6
        own_chains {0 clk 1 clk}
        pins {
            {req_* west}
            {ret_* south}
            {fill_* east}
            {l2_* east}
            {sd_* west}
            {pass_* west}
            {clk west_middle}
            {rst_n west_middle}
        }
    }
    l1_resp {
        utilization 0.54
        top_layer M6
        own_chains {0 clk 1 clk}
        pins {
            {ret?_* north}
            {clk north}
            {rst_n north}
            {resp* {west north_west south_west}}
        }
    }
    l1_cache {
        channel 10.0
        top_layer M7
        own_chains {10 clk 11 apb_clk}
        pins {
            {req* west}
            {resp* west}
            {clk west_middle}
            {rst_n west_middle}
            {l2req_* north_east}
            {l2fill_* north_east}
            {sd_* south}
            {apb_* south}
            {scan_* south}
            {test_mode south}
        }
        facing {
            {u_bank0 ret_* u_resp}
            {u_bank1 ret_* u_resp}
            {u_bank2 ret_* u_resp}
            {u_bank3 ret_* u_resp}
        }
        pass_through {
            {0 u_bank0 0} {1 u_bank0 1} {2 u_bank1 0} {3 u_bank1 1} {4 u_bank2 0}
            {5 u_bank2 1} {6 u_bank3 0} {7 u_bank3 1} {8 u_resp 0} {9 u_resp 1}
        }
    }
}
set target [dict get $targets $level]

# The cells of the netlist and the macros must cover the core to within a point of the target.
# Taps, repair buffers and the clock tree may then add up to ten points more.
set outline_tolerance 1.0
set growth_allowed 10.0

# the west ends of u_resp's north and south edges carry responses this far
set response_corner 4.0

# clear band in front of an SRAM's pin edge, and the reach within which its logic must stand
set pin_band 4.0
set pin_reach 20.0

set failures 0
set passes 0

proc report {ok name text} {
    if {$ok} {
        incr ::passes
        puts "PASS $name: $text"
    } else {
        incr ::failures
        puts "FAIL $name: $text"
    }
}

proc some {items {count 5}} {
    set shown [lrange $items 0 [expr {$count - 1}]]
    if {[llength $items] > $count} {
        lappend shown "and [expr {[llength $items] - $count}] more"
    }
    join $shown ", "
}

# design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box {rect} {
    list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {rect by} {
    lassign $rect x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# flow settings: the plain assignments of the level's file
set settings {}
set file [open $settings_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set\s+(\w+)\s+(\S+)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

proc level_of {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    $layer getRoutingLevel
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# routing layers
set top_layer [dict get $target top_layer]
set top_level [level_of $top_layer]
foreach name {signal_layers clock_layers} {
    set value [dict get $settings $name]
    set upper [lindex [split $value -] end]
    report [expr {[level_of $upper] <= $top_level}] layers/$name "$value in the flow, $top_layer at most"
}
report [expr {[dict get $settings supply_pin_layer] eq $top_layer}] layers/supply_pins \
    "supply pins on [dict get $settings supply_pin_layer] in the flow, $top_layer wanted"

set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
                break
            }
        }
    }
}
set high [lsort -unique $high]
report [expr {[llength $high] == 0}] layers/design "[llength $high] pins or nets above $top_layer[expr {[llength $high] ? ": [some $high]" : ""}]"

# utilization or channels
if {[dict exists $target utilization]} {
    set wanted [dict get $target utilization]
    set flow_value [dict get $settings utilization]
    report [expr {abs($flow_value - $wanted) < 1e-6}] utilization/flow "$flow_value in the flow, $wanted wanted"

    lassign $core x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set designed 0.0
    set added 0.0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        if {[regexp {^(FILL|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$inst getSourceType] in {TIMING DIST} || [string match TAPCELL* [$master getName]]} {
            set added [expr {$added + $area}]
        } else {
            set designed [expr {$designed + $area}]
        }
    }
    set target_pct [expr {100.0 * $wanted}]
    set designed_pct [expr {100.0 * $designed / $core_area}]
    set placed_pct [expr {100.0 * ($designed + $added) / $core_area}]
    report [expr {abs($designed_pct - $target_pct) <= $outline_tolerance}] utilization/outline \
        [format "%.1f%% of the core in the netlist's cells and macros, %.1f%% within %.1f wanted" $designed_pct $target_pct $outline_tolerance]
    report [expr {$placed_pct <= $target_pct + $growth_allowed}] utilization/placed \
        [format "%.1f%% with taps and repair, at most %.1f%% wanted" $placed_pct [expr {$target_pct + $growth_allowed}]]
}
if {[dict exists $target channel]} {
    set widest [dict get $target channel]
    set wide {}
    foreach inst $macros {
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        set gaps [dict create west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
            south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
            if {$oy0 < $y1 && $y0 < $oy1} {
                if {$ox0 >= $x1} { dict set gaps east [expr {min([dict get $gaps east], $ox0 - $x1)}] }
                if {$ox1 <= $x0} { dict set gaps west [expr {min([dict get $gaps west], $x0 - $ox1)}] }
            }
            if {$ox0 < $x1 && $x0 < $ox1} {
                if {$oy0 >= $y1} { dict set gaps north [expr {min([dict get $gaps north], $oy0 - $y1)}] }
                if {$oy1 <= $y0} { dict set gaps south [expr {min([dict get $gaps south], $y0 - $oy1)}] }
            }
        }
        dict for {side gap} $gaps {
            if {$gap > $widest + 1e-6} {
                lappend wide [format "%s %s %.2f um" [$inst getName] $side $gap]
            }
        }
    }
    report [expr {[llength $wide] == 0}] channels "[llength $wide] channels wider than $widest um[expr {[llength $wide] ? ": [some $wide]" : ""}]"
}

# keep-outs
set halo [dict get $settings macro_halo]
report [expr {$halo > 0}] keepout/flow "halo of $halo um around each macro in the flow"

# cells are judged only once they stand on rows, since global placement lets them spread into the halo
set row_origins {}
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set aligned 0
foreach cell $cells {
    if {[dict exists $row_origins [lindex [$cell getLocation] 1]]} {
        incr aligned
    }
}
set legal [expr {$aligned > 0.99 * [llength $cells]}]
set intruders {}
foreach inst $macros {
    set kept [grow [box [$inst getBBox]] $halo]
    foreach row [$block getRows] {
        if {[overlaps $kept [box [$row getBBox]]]} {
            lappend intruders "[$row getName] at [$inst getName]"
        }
    }
    if {!$legal} {
        continue
    }
    foreach cell $cells {
        if {[overlaps $kept [box [$cell getBBox]]]} {
            lappend intruders "[$cell getName] at [$inst getName]"
        }
    }
}
report [expr {[llength $intruders] == 0}] keepout/placed \
    "[llength $intruders] [expr {$legal ? "rows or cells" : "rows (cells not yet legalized)"}] inside a keep-out[expr {[llength $intruders] ? ": [some $intruders]" : ""}]"

# sides of pins and macros
proc side_of {rect outline} {
    lassign $rect x0 y0 x1 y1
    lassign $outline ox0 oy0 ox1 oy1
    set distances [list west [expr {$x0 - $ox0}] east [expr {$ox1 - $x1}] south [expr {$y0 - $oy0}] north [expr {$oy1 - $y1}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}

proc bterm_box {bterm} {
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set found [box $shape]
        }
    }
    return $found
}

proc pin_place {bterm} {
    global die die_x0 die_x1 die_y0 die_y1 response_corner
    set rect [bterm_box $bterm]
    if {$rect eq ""} {
        return unplaced
    }
    lassign $rect x0 y0 x1 y1
    set side [side_of $rect $die]
    set places [list $side]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$side in {north south} && $x - $die_x0 <= $response_corner} {
        lappend places ${side}_west
    }
    if {$side eq "north" && $x >= ($die_x0 + $die_x1) / 2} {
        lappend places north_east
    }
    if {$side eq "west" && abs($y - ($die_y0 + $die_y1) / 2) <= 0.1 * ($die_y1 - $die_y0)} {
        lappend places west_middle
    }
    return $places
}

foreach rule [dict get $target pins] {
    lassign $rule pattern allowed
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
            continue
        }
        incr count
        set places [pin_place $bterm]
        set fits 0
        foreach place $places {
            if {$place in $allowed} {
                set fits 1
            }
        }
        if {!$fits} {
            lappend wrong "[$bterm getName] ([lindex $places 0])"
        }
    }
    report [expr {$count > 0 && [llength $wrong] == 0}] pins/$pattern \
        "$count pins, [llength $wrong] off [join $allowed { or }][expr {[llength $wrong] ? ": [some $wrong]" : ""}]"
}

# macro orientation: the pin edge of every SRAM faces open core and logic
foreach inst $macros {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set outline [box [$inst getBBox]]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        dict incr sides [side_of [box [$iterm getBBox]] $outline]
    }
    set side [lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0]
    lassign $outline x0 y0 x1 y1
    switch $side {
        west  { set band [list [expr {$x0 - $pin_band}] $y0 $x0 $y1]; set reach [list [expr {$x0 - $pin_reach}] $y0 $x0 $y1] }
        east  { set band [list $x1 $y0 [expr {$x1 + $pin_band}] $y1]; set reach [list $x1 $y0 [expr {$x1 + $pin_reach}] $y1] }
        south { set band [list $x0 [expr {$y0 - $pin_band}] $x1 $y0]; set reach [list $x0 [expr {$y0 - $pin_reach}] $x1 $y0] }
        north { set band [list $x0 $y1 $x1 [expr {$y1 + $pin_band}]]; set reach [list $x0 $y1 $x1 [expr {$y1 + $pin_reach}]] }
    }
    lassign $band bx0 by0 bx1 by1
    lassign $core cx0 cy0 cx1 cy1
    set open [expr {$bx0 >= $cx0 - 1e-6 && $by0 >= $cy0 - 1e-6 && $bx1 <= $cx1 + 1e-6 && $by1 <= $cy1 + 1e-6}]
    foreach other $macros {
        if {$other ne $inst && [overlaps $band [box [$other getBBox]]]} {
            set open 0
        }
    }
    set logic 0
    foreach cell $cells {
        if {![string match TAPCELL* [[$cell getMaster] getName]] && [overlaps $reach [box [$cell getBBox]]]} {
            incr logic
        }
    }
    report [expr {$open && $logic > 0}] orientation/[$inst getName] \
        "[$inst getOrient], pins $side, [expr {$open ? "open" : "blocked"}] for $pin_band um, $logic cells within $pin_reach um"
}

# at the top, each bank hands its returns straight across to u_resp
if {[dict exists $target facing]} {
    foreach rule [dict get $target facing] {
        lassign $rule name pattern toward
        set inst [$block findInst $name]
        set other [$block findInst $toward]
        if {$inst eq "NULL" || $other eq "NULL"} {
            report 0 facing/$name "no instance $name or $toward"
            continue
        }
        set outline [box [$inst getBBox]]
        set sides {}
        foreach iterm [$inst getITerms] {
            if {[string match $pattern [[$iterm getMTerm] getName]]} {
                dict incr sides [side_of [box [$iterm getBBox]] $outline]
            }
        }
        set side [lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0]
        lassign $outline x0 y0 x1 y1
        lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
        switch $side {
            north { set ok [expr {$oy0 >= $y1 && $ox0 < $x1 && $x0 < $ox1}] }
            south { set ok [expr {$oy1 <= $y0 && $ox0 < $x1 && $x0 < $ox1}] }
            east  { set ok [expr {$ox0 >= $x1 && $oy0 < $y1 && $y0 < $oy1}] }
            west  { set ok [expr {$ox1 <= $x0 && $oy0 < $y1 && $y0 < $oy1}] }
            default { set ok 0 }
        }
        report $ok facing/$name "[$inst getOrient], $pattern on its $side edge, toward $toward"
    }
}

# scan chains
proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the scan inputs and ports that a net reaches through repeaters
proc reached {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock]} {
                lappend found [list block "[$inst getName]/$pin"]
            } elseif {[is_repeater $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $found
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return NULL
    }
    $bterm getNet
}

# the clock port or cell that drives a flop, through repeaters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$hops < 100 && $net ne "NULL"} {incr hops} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return [$driver getName]
        }
    }
    return unknown
}

set pattern *.meta*
set chained {}
set chain_count 0
set own [dict get $target own_chains]
foreach {index clock} $own {
    set name "scan_in\[$index\]"
    set net [port_net $name]
    set flops {}
    set problem ""
    while {$problem eq ""} {
        set next [reached $net]
        set steps [lsearch -all -inline -index 0 $next flop]
        set ends [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $next port] scan_out*]
        if {[llength $steps] == 1 && [llength $ends] == 0} {
            set flop [lindex $steps 0 1]
            if {[dict exists $chained $flop]} {
                set problem "[$flop getName] is in two chains or a loop"
                break
            }
            dict set chained $flop $index
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        } elseif {[llength $steps] == 0 && [llength $ends] == 1} {
            set end [lindex $ends 0 1]
            if {$end ne "scan_out\[$index\]"} {
                set problem "ends at $end"
            }
            break
        } else {
            set problem "branches or stops after [llength $flops] flops"
        }
    }
    if {$problem eq "" && [llength $flops] == 0} {
        set problem "holds no flop"
    }

    # a first stage of a synchronizer must feed its own second stage and nothing else of the chain
    set misplaced {}
    set firsts 0
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set name_i [[lindex $flops $i] getName]
        if {[string match $pattern $name_i]} {
            incr firsts
            set prefix [string range $name_i 0 [string last . $name_i]]
            set after [lindex $flops [expr {$i + 1}]]
            if {$after eq "" || [string first $prefix [$after getName]] != 0} {
                lappend misplaced $name_i
            }
        }
    }
    set roots [lsort -unique [lmap flop $flops {clock_root $flop}]]
    if {$problem eq ""} {
        incr chain_count
    }
    report [expr {$problem eq ""}] chain/$index "scan_in\[$index\] to scan_out\[$index\], [llength $flops] flops[expr {$problem ne "" ? ", $problem" : ""}]"
    report [expr {[llength $misplaced] == 0}] chain/$index/synchronizers \
        "$firsts first stages, [llength $misplaced] not followed by their own second stage[expr {[llength $misplaced] ? ": [some $misplaced]" : ""}]"
    report [expr {$roots eq [list $clock]}] chain/$index/clock "clocked by [join $roots {, }], $clock wanted"
}

set loose {}
foreach inst $cells {
    if {[is_scan_flop $inst] && ![dict exists $chained $inst]} {
        lappend loose [$inst getName]
    }
}
report [expr {$chain_count == [llength $own] / 2}] chains "$chain_count whole chains, [expr {[llength $own] / 2}] wanted"
report [expr {[llength $loose] == 0}] chains/flops "[llength $loose] scan flops in no chain[expr {[llength $loose] ? ": [some $loose]" : ""}]"

# at the top, chains 0 to 9 run straight into the partitions
if {[dict exists $target pass_through]} {
    foreach rule [dict get $target pass_through] {
        lassign $rule index name bit
        set into [lmap item [reached [port_net "scan_in\[$index\]"]] {lindex $item 1}]
        set from [reached [[[$block findInst $name] findITerm "scan_out\[$bit\]"] getNet]]
        set out [lmap item $from {lindex $item 1}]
        report [expr {$into eq [list "$name/scan_in\[$bit\]"] && $out eq [list "scan_out\[$index\]"]}] chain/$index \
            "scan_in\[$index\] to [join $into {, }], $name/scan_out\[$bit\] to [join $out {, }]"
    }
}

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
