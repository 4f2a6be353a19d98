proc fail {message} {
    puts "FAIL eco_count: $message"
    exit 1
}

proc group {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# components of a DEF as name -> {master x y orient}, without those whose
# master matches skip
proc components {file skip} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set channel [open $file]
    set declared -1
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
            break
        }
    }
    if {$declared < 0} {
        close $channel
        fail "$file has no COMPONENTS section"
    }

    set found {}
    set seen 0
    set statement ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        }
        append statement " " [string trim $line]
        if {![string match "*;" $statement]} {
            continue
        }
        set words [regexp -all -inline {\S+} $statement]
        if {[lindex $words 0] ne "-" || [llength $words] < 4} {
            close $channel
            fail "$file: unread component line \"[string range [string trim $statement] 0 80]\""
        }
        lassign $words - name master
        set statement ""
        incr seen
        set physical 0
        foreach pattern $skip {
            if {[string match $pattern $master]} {
                set physical 1
                break
            }
        }
        if {$physical} {
            continue
        }
        set place [lsearch -regexp $words {^(PLACED|FIXED|COVER)$}]
        if {$place > 0} {
            lassign [lrange $words $place+1 $place+5] open x y close orient
            if {$open ne "(" || $close ne ")" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
                close $channel
                fail "$file: unread placement of $name"
            }
            dict set found $name [list $master $x $y $orient]
        } else {
            dict set found $name [list $master - - -]
        }
    }
    close $channel
    if {$seen != $declared} {
        fail "$file declares $declared components and holds $seen"
    }
    return $found
}

set skip {}
if {[lindex $argv 0] eq "-skip"} {
    set skip [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {[llength $argv] == 0 || [llength $argv] % 4 != 0} {
    fail "usage: eco_count.tcl ?-skip PATTERNS? LEVEL PERCENT BASE.def ECO.def ..."
}

set failed 0
foreach {level percent base_def eco_def} $argv {
    set base [components $base_def $skip]
    set eco [components $eco_def $skip]
    if {[dict size $base] == 0} {
        fail "$level: no instances in $base_def"
    }

    set added 0
    set moved 0
    set resized 0
    dict for {name entry} $eco {
        if {![dict exists $base $name]} {
            incr added
            continue
        }
        set before [dict get $base $name]
        if {[lrange $before 1 3] ne [lrange $entry 1 3]} {
            incr moved
        }
        if {[lindex $before 0] ne [lindex $entry 0]} {
            incr resized
        }
    }
    set removed 0
    foreach name [dict keys $base] {
        if {![dict exists $eco $name]} {
            incr removed
        }
    }

    set total [dict size $base]
    set limit [expr {int(floor($total * $percent / 100.0))}]
    set changed [expr {$added + $moved}]
    set figures [format "%s added, %s moved, %s of at most %s (%s%% of %s); %s resized, %s removed" \
        [group $added] [group $moved] [group $changed] [group $limit] $percent [group $total] \
        [group $resized] [group $removed]]
    if {$changed > $limit} {
        puts "FAIL eco_count: $level $figures"
        set failed 1
    } else {
        puts "PASS eco_count: $level $figures"
    }
}
exit $failed
