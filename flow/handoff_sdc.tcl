set level $::env(LEVEL)
set sdc $::env(HANDOFF_SDC)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# worst path to every timed end, counted and summed for setup and for hold
proc figures {} {
    set figures {}
    foreach {check delay} {setup max hold min} {
        set count 0
        set sum 0.0
        set worst 1e30
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            incr count
            set sum [expr {$sum + $slack}]
            set worst [expr {min($worst, $slack)}]
        }
        lappend figures [format "%s_ends=%d %s_sum_ps=%.2f %s_wns_ps=%.2f" $check $count $check $sum $check $worst]
    }
    join $figures
}

# The level's constraints source sign-off's helper, which picks each port
# delay's reference register from the clock tree. They are read once, at
# the slow corner, and written back as the timer holds them, every value
# resolved.
if {![info exists ::env(CHECK_SDC)]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc $sdc
    set figures [figures]
    set file [open $sdc.figures w]
    puts $file $figures
    close $file
    puts "handoff_sdc: wrote $sdc, $figures"
    exit 0
}

# check: the written file alone must time the level as its source did
set file [open $sdc]
set text [read $file]
close $file
foreach line [split $text \n] {
    if {[regexp {^\s*source\s} $line] || [string match *at_mean_arrival* $line]} {
        puts "FAIL handoff_sdc: $sdc still reads outside files: $line"
        exit 1
    }
}
read_sdc $sdc

# Counts must match exactly. Sums may differ by half a picosecond, far less
# than one end moved by a lost or changed constraint.
set file [open $sdc.figures]
set expected [string trim [read $file]]
close $file
set measured [figures]
set differences {}
foreach pair $expected {
    lassign [split $pair =] name value
    set index [lsearch -glob $measured $name=*]
    set other [lindex [split [lindex $measured $index] =] 1]
    set tolerance [expr {[string match *_ends $name] ? 0 : [string match *_sum_ps $name] ? 0.5 : 0.05}]
    if {$index < 0 || abs($value - $other) > $tolerance} {
        lappend differences "$name $value against $other"
    }
}
if {[llength $differences] > 0} {
    puts "FAIL handoff_sdc: $sdc times $level otherwise than its source: [join $differences {, }]"
    exit 1
}
puts "PASS handoff_sdc: $sdc alone gives $measured, as its source did"
