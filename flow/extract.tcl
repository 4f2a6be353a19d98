# Parasitics of a routed DEF in OpenROAD, for a level that sets
# openroad_extraction (flow/checks.tcl): the kit's extraction rules, with
# every via given the resistance that the kit's setRC.tcl gives it, since
# the technology LEF gives none. V9, which that file leaves out, takes V8's
# value. Reads EXTRACT_DEF and the LEFs of the flow's environment, and
# writes EXTRACT_SPEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $channel]
close $channel
set ohms {}
foreach {line via kohms} [regexp -all -inline -line {^\s*set_layer_rc -via (V[0-9]) -resistance (\S+)} $text] {
    dict set ohms $via [expr {1000.0 * $kohms}]
}
if {![dict exists $ohms V8]} {
    error "no resistance for V8 in $::env(PLATFORM_DIR)/setRC.tcl"
}
if {![dict exists $ohms V9]} {
    dict set ohms V9 [dict get $ohms V8]
}
set tech [ord::get_db_tech]
dict for {via value} $ohms {
    [$tech findLayer $via] setResistance $value
}
puts "extract: via resistances [join [lmap {via value} $ohms {format {%s %.1f} $via $value}] {, }] ohm"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
