proc fail {message} {
    puts "FAIL slvt_share: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# {instance master} of every component
proc def_components {path} {
    set found {}
    set declared -1
    set inside 0
    foreach line [split [read_text $path] \n] {
        if {!$inside} {
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
            lappend found [list $instance $master]
        }
    }
    if {$declared < 0} {
        fail "$path has no COMPONENTS section"
    }
    if {[llength $found] != $declared} {
        fail "$path declares $declared components, [llength $found] were read"
    }
    return $found
}

proc netlist_components {path} {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\mendmodule\M} $text ";" text

    set modules {}
    set found {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        set word [lindex [regexp -inline {^\S+} $statement] 0]
        switch -- $word {
            module {
                regexp {^module\s+(\S+?)\s*[(#;]} "$statement;" -> name
                lappend modules $name
                continue
            }
            input - output - inout - wire - reg - assign - tri - supply0 - supply1 - parameter - localparam {
                continue
            }
        }
        if {[regexp {^([A-Za-z_][\w$]*)\s+(?:#\s*\([^)]*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> master instance]} {
            lappend found [list $instance $master]
        } else {
            fail "$path: cannot read the statement \"[string range $statement 0 60]\""
        }
    }
    if {[llength $modules] != 1} {
        fail "$path holds [llength $modules] modules, a flat netlist of one level was expected"
    }
    return $found
}

set limit [lindex $argv 0]
if {![string is double -strict $limit] || [llength $argv] < 2} {
    fail "usage: slvt_share.tcl LIMIT_PERCENT LEVEL=FILE ..."
}

set worst -1.0
set worst_level ""
set over {}
foreach argument [lrange $argv 1 end] {
    if {![regexp {^([^=]+)=(.+)$} $argument -> level path]} {
        fail "expected LEVEL=FILE, not $argument"
    }
    if {[string match *.def $path]} {
        set components [def_components $path]
    } else {
        set components [netlist_components $path]
    }

    set cells 0
    set slvt 0
    set physical 0
    set other 0
    foreach component $components {
        set master [lindex $component 1]
        if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
            incr other
        } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            incr physical
        } else {
            incr cells
            if {$flavour eq "SL"} {
                incr slvt
            }
        }
    }
    if {$cells == 0} {
        fail "$level: no standard cells found in $path"
    }

    set share [expr {100.0 * $slvt / $cells}]
    puts [format "%-10s %6d of %6d standard cells SLVT (%5.1f%%), %d fill, tap and decap, %d macros and blocks, from %s" \
        $level $slvt $cells $share $physical $other $path]
    if {$share > $worst} {
        set worst $share
        set worst_level $level
    }
    if {$share > $limit} {
        lappend over $level
    }
}

if {[llength $over] > 0} {
    puts [format "FAIL slvt_share: %s over the limit of %s%%, worst %.1f%% (%s)" [join $over ", "] $limit $worst $worst_level]
    exit 1
}
puts [format "PASS slvt_share: worst %.1f%% (%s), limit %s%%" $worst $worst_level $limit]
