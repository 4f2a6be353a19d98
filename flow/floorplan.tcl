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
