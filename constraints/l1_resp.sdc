set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "no mode $mode"
}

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
    # shift mode holds the scan enable and the reset bypass on for the whole mode
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is tied low in use, so the partition takes the reset from its own rst_q register
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# the timing views for the top are written with TIMING_VIEW set and no drivers,
# because a driver on the clock port would be counted into every arc of the view
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# budgets, derived from the paths of the top
set return_in 370
set credit_out 665
set response_out 575
set ready_in 530
set control_in 400
set test_in 680
set test_out 680
if {$mode eq "shift"} {
    foreach budget {return_in credit_out response_out ready_in control_in test_in test_out} {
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
set inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max $test_in $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $test_out [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
