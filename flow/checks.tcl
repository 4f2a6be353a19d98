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

# Parasitics of a routed layout in OpenROAD, written to spef. The layout
# tool's extraction leaves every via at 0 ohm: the kit's technology LEF
# gives the cut layers no resistance, and the tool takes none from the
# database's layers either (run e1: the top's SPEF came out byte for byte
# the same with the kit's values set on them). Sign-off extracts in
# OpenROAD with the kit's via resistances, and there the top's tree ran
# about 4% later: the port budgets' reference register at 526.3 ps
# against 505.1, and the fill enables 10 ps worse than at the ECO stage
# (run f2). The stage writes its DEF, flow/extract.tcl extracts that in
# OpenROAD, and the stage reads the SPEF back. Its SPEF equals sign-off's
# but for the date line (run e1).
set ::flow_dir [file dirname [file normalize [info script]]]
proc extract_to_spef {spef} {
    set def [file rootname $spef].extract.def
    set log [file rootname $spef].extract.log
    file delete -force $spef
    write_def $def
    if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
            openroad -no_init -no_splash -exit [file join $::flow_dir extract.tcl] >& $log} message]} {
        error "extraction in OpenROAD failed ($message), see $log"
    }
    file delete $def
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extraction in OpenROAD wrote no $spef, see $log"
    }
    puts "extraction: $spef from OpenROAD, see $log"
}
