proc macros_legal {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set o [$other getBBox]
            if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    return $faults
}

proc supplies_connected {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    return $faults
}

# Unconstrained endpoints, illegal macros and open supply pins fail the flow
# under FLOW_STRICT. Constraints that match nothing show in the log only.
proc flow_checks {name {legal 0}} {
    set report $::stage_dir/$name.checks.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report.setup
    set setup [string trim [read [set file [open $report.setup]]]]
    close $file

    set faults {}
    if {$setup ne ""} {
        lappend faults "check_setup: [lindex [split $setup \n] 0]"
    }
    lappend faults {*}[macros_legal]
    lappend faults {*}[lrange [supplies_connected] 0 20]
    # before legalization only fixed cells (macros and taps) can reach the rails
    set scope [expr {$legal ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$scope} message]} {
            lappend faults "power grid $net: $message"
        }
    }

    set file [open $report w]
    puts $file [join $faults \n]
    close $file
    puts "checks: [llength $faults] faults, see $report"
    if {[llength $faults] > 0 && [info exists ::env(FLOW_STRICT)] && $::env(FLOW_STRICT)} {
        error "flow checks failed:\n[join [lrange $faults 0 9] \n]"
    }
}

# options of extract_parasitics for the level's routed layout
proc extraction_options {} {
    if {[info exists ::route_with_overflow] && $::route_with_overflow} {
        return -allow_connection_faults
    }
    return {}
}
