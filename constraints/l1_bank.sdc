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

# the SRAM Liberty is typical only, so its delays carry twice the usual derate
set srams [get_lib_cells {*/fakeram_32x46 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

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

# The returns of the north banks run about 150 um down to u_resp on M7 over
# the bank below, with no repeater, so every copy drives that wire's load.
set_load 23 [get_ports {ret_valid ret_lane* ret_id* ret_offset* ret_data*}]

# Those wires have no repeater, and u_resp's return pins accept edges of about
# 210 ps at most, so the bank leaves its pins with edges of 100 ps at most
# (run w4: up to 416 ps at u_resp with the drivers sized for 23 fF alone).
set_max_transition 100 [get_ports {ret_valid ret_lane* ret_id* ret_offset* ret_data*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# budgets, derived from the paths of the top
set request_in 705
set return_out 585
set credit_in 270
set register_out 665
set fill_in 450
set pass_out 503
set l2_credit_in 400
set shootdown_in 400
set control_in 400
if {$mode eq "shift"} {
    foreach budget {request_in return_out credit_in register_out fill_in pass_out l2_credit_in shootdown_in control_in} {
        set $budget [expr {0.5 * $shift_period}]
    }
}

# requests from the hub
set inputs [get_ports {req_valid req_store req_tag* req_set* req_sector* req_offset* req_ctx* req_lane* req_id*}]
set_input_delay {*}$core -max $request_in $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $register_out [get_ports req_credit]
set_output_delay {*}$core -min 0 [get_ports req_credit]

# returns to u_resp
set outputs [get_ports {ret_valid ret_lane* ret_id* ret_offset* ret_data*}]
set_output_delay {*}$core -max $return_out $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max $credit_in [get_ports ret_credit]
set_input_delay {*}$core -min 0 [get_ports ret_credit]

# fill beats from the L2 region or from the neighbouring bank, and those
# passed on to the neighbour
set inputs [get_ports {fill_valid fill_pass fill_index* fill_sector* fill_data*}]
set_input_delay {*}$core -max $fill_in $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $register_out [get_ports fill_credit]
set_output_delay {*}$core -min 0 [get_ports fill_credit]

# The neighbour takes a passed beat at its fill budget, 10 um across the
# channel between the banks, so the beat must be out 10 ps before that.
set outputs [get_ports {pass_valid pass_index* pass_sector* pass_data*}]
set_output_delay {*}$core -max $pass_out $outputs
set_output_delay {*}$core -min 0 $outputs

# line requests and write-through tokens to the L2 region
set outputs [get_ports {l2_valid l2_write l2_tag* l2_set* l2_sector* l2_ctx* l2_index*}]
set_output_delay {*}$core -max $register_out $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max $l2_credit_in [get_ports l2_credit]
set_input_delay {*}$core -min 0 [get_ports l2_credit]

# shootdown
set inputs [get_ports {sd_valid sd_all sd_start* sd_end* sd_ctx* sd_mask*}]
set_input_delay {*}$core -max $shootdown_in $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $register_out [get_ports sd_done]
set_output_delay {*}$core -min 0 [get_ports sd_done]

# control, status and events
set inputs [get_ports {enable rst_n}]
set_input_delay {*}$core -max $control_in $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {init_done olt_count* ev_hit ev_miss}]
set_output_delay {*}$core -max $register_out $outputs
set_output_delay {*}$core -min 0 $outputs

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
