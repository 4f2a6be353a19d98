source [file join [file dirname [info script]] setup.tcl]

read_db $::env(GLOBAL_PLACE_DB)
read_constraints

# A level that keeps its port buffers places them ahead of repair, so that
# repair buffers each input's wire behind the buffer at its pin.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    buffer_ports -inputs
}

# At the top, an output that a partition or a gate drives straight gets a
# buffer at its pin. The responses have theirs in the response exit.
if {[info exists output_port_buffers] && $output_port_buffers} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $location \
            -buffer_name output_port$count -net_name output_port${count}_net
        incr count
    }
    puts "ports: $count output buffers"
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage placed
report_stage placed
hook placed
