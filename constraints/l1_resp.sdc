set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "no mode $mode"
}

# The flow exports FLOW_STAGE and reads mode func with scan_en left free, so
# that it builds the scan enable tree and repairs hold on the shift paths.
# Sign-off always names its mode, and that wins.
set flow [expr {[info exists ::env(FLOW_STAGE)] && ![info exists ::env(SIGNOFF_MODE)]}]

# clock
set shift_period 10000
if {$mode eq "shift"} {
    set clk_period $shift_period
} else {
    set clk_period 943
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "shift"} {
    # shift is the mode in which the tester holds both test controls high
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is tied low in use, so the partition takes the reset from its own rst_q register
    set_case_analysis 0 [get_ports test_mode]
    if {!$flow} {
        # scan_en is low in use, so its tree and the scan shift have no function in func
        set_case_analysis 0 [get_ports scan_en]
    }
}

# drivers and loads
# the timing views for the top are written with TIMING_VIEW set and no drivers,
# because a driver on the clock port would be counted into every arc of the view
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The credits of the upper banks run back up about 150 um of M7 with no
# repeater, and scan_out leaves from the east edge for the top's chain, so
# these pins drive a long wire's load with sharp edges (run w4: 967 ps at
# scan_out[0]).
set_load 23 [get_ports {ret0_credit ret1_credit}]
set_load 30 [get_ports scan_out*]
set_max_transition 100 [get_ports {ret0_credit ret1_credit scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# budgets, derived from the paths of the top
set return_in 390
set credit_out 665
set response_out 575
set ready_in 530
set control_in 400
if {$mode eq "shift"} {
    foreach budget {return_in credit_out response_out ready_in control_in} {
        set $budget [expr {0.5 * $shift_period}]
    }
}

# returns from the banks
set inputs [get_ports {ret?_valid ret?_lane* ret?_id* ret?_offset* ret?_data*}]
set_input_delay {*}$core -max $return_in $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $credit_out [get_ports ret?_credit]
set_output_delay {*}$core -min 0 [get_ports ret?_credit]

# responses to the west ports of the top
set outputs [get_ports {resp?_valid resp?_data* resp?_id*}]
set_output_delay {*}$core -max $response_out $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max $ready_in [get_ports resp?_ready]
set_input_delay {*}$core -min 0 [get_ports resp?_ready]

# reset
set_input_delay {*}$core -max $control_in [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan
# The scan ports run straight to the south pins of the top, which keeps half the
# period. Beyond that the top takes up to 550 ps of channel wire for a chain end
# and 750 ps for its scan enable tree, which also reaches its own flops.
set chain_budget [expr {0.5 * $clk_period + 550}]
set control_budget [expr {0.5 * $clk_period + 750}]
set_input_delay {*}$core -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $chain_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $chain_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The chains are stitched after the first global placement, and until then the
# scan ports connect to nothing. Sign-off of such a netlist gets none of the
# exceptions below, which would match no path there.
set stitched [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0}]
if {$mode eq "func" && ($stitched || ![info exists ::env(SIGNOFF_MODE)])} {
    # Half the period at the top and its wire leave less than a cycle, and the
    # chain ends are taken only while scan_en is high, so func gives them two
    # cycles and shift times them.
    set_multicycle_path 2 -setup -from [get_ports scan_in*]
    set_multicycle_path 1 -hold -from [get_ports scan_in*]
    set_multicycle_path 2 -setup -to [get_ports scan_out*]
    set_multicycle_path 1 -hold -to [get_ports scan_out*]
}
if {$flow} {
    # the flow gives the scan enable tree the same two cycles
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_multicycle_path 1 -hold -from [get_ports scan_en]
}
