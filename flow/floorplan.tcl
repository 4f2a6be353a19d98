source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pins.tcl]

read_verilog $::env(NETLIST)
link_design $level
read_constraints

set site_width 0.054
set row_height 0.27

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell and macro area with every flop counted as its scan twin
proc scan_mapped_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Cells whose names match go into a region of the core, made of one or more
# boxes, which other cells may share.
proc fence {name box patterns} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach {left bottom right top} $box {
        odb::dbBox_create $region {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set plain [string map [list "\\" ""] [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "fence $name: no cell matches $patterns"
    }
    puts "fence $name: $count cells"
}

# The placer keeps every cell outside a group out of its region, so the
# unnamed logic that joins a group's registers to each other and to the
# ports (multiplexers, output inverters) joins the group that holds most of
# the cells it connects to, round by round outwards from the registers.
proc absorb_glue {rounds} {
    set block [ord::get_db_block]
    set group_of {}
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            dict set group_of [$inst getName] $group
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set joined {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $group_of $name] || [[$inst getMaster] isBlock] || [string first . $name] >= 0} {
                continue
            }
            set votes {}
            set free 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[dict exists $group_of [$neighbour getName]]} {
                        dict incr votes [dict get $group_of [$neighbour getName]]
                    } else {
                        incr free
                    }
                }
            }
            if {[dict size $votes] == 0} {
                continue
            }
            lassign [lsort -integer -decreasing -stride 2 -index 1 $votes] best_group best
            if {$best >= $free} {
                lappend joined $inst $best_group
            }
        }
        if {[llength $joined] == 0} {
            break
        }
        foreach {inst group} $joined {
            $group addInst $inst
            dict set group_of [$inst getName] $group
        }
        puts "glue round $round: [expr {[llength $joined] / 2}] cells joined groups"
    }
}

# outline
lassign [block_outline [scan_mapped_area]] core_width core_height
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set margin $block_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set file [open $stage_dir/outline.tcl w]
puts $file "set outline($level) {$die_width $die_height}"
close $file

# macros, then rows cut around them with a keep-out
set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
if {[info procs block_macros] ne ""} {
    block_macros {*}$core
}
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

swap_scan_flops
if {[info procs block_regions] ne ""} {
    block_regions {*}$core
}
source [file join [file dirname [info script]] pdn.tcl]

block_pins $die_width $die_height

write_stage floorplan
