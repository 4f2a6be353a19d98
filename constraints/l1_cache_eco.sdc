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

# clocks
set core_period 943
set shift_period 10000
set apb_period 10000
if {$mode eq "shift"} {
    set clk_period $shift_period
} else {
    set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
    # test_mode is tied low in use, so the resets pass their distribution registers
    set_case_analysis 0 [get_ports test_mode]
    if {!$flow} {
        # scan_en is low in use, so its tree and the scan shift have no function in func
        set_case_analysis 0 [get_ports scan_en]
    }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# budgets on clk, ECO revision: the operand collectors sit farther away,
# so the lanes' ports keep more of the cycle outside
set lane_in 470
set lane_out 515
set l2_in 420
set l2_out 420
set shootdown_in 380
set shootdown_out 420
if {$mode eq "shift"} {
    foreach budget {lane_in lane_out l2_in l2_out shootdown_in shootdown_out} {
        set $budget [expr {0.5 * $shift_period}]
    }
}
set test_budget [expr {0.5 * $clk_period}]

# requests
set inputs [get_ports {req?_valid req?_store req?_va* req?_ctx* req?_data* req?_mask* req?_id*}]
set_input_delay {*}$core -max $lane_in $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $lane_out [get_ports req?_ready]
set_output_delay {*}$core -min 0 [get_ports req?_ready]

# responses
set outputs [get_ports {resp?_valid resp?_data* resp?_id*}]
set_output_delay {*}$core -max $lane_out $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max $lane_in [get_ports resp?_ready]
set_input_delay {*}$core -min 0 [get_ports resp?_ready]

# L2 requests
set outputs [get_ports {l2req_valid l2req_write l2req_va* l2req_ctx* l2req_data* l2req_mask* l2req_tag*}]
set_output_delay {*}$core -max $l2_out $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max $l2_in [get_ports l2req_ready]
set_input_delay {*}$core -min 0 [get_ports l2req_ready]

# L2 fills
set inputs [get_ports {l2fill_valid l2fill_tag* l2fill_sector* l2fill_data*}]
set_input_delay {*}$core -max $l2_in $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $l2_out [get_ports l2fill_ready]
set_output_delay {*}$core -min 0 [get_ports l2fill_ready]

# shootdown
set inputs [get_ports {sd_valid sd_start* sd_end* sd_ctx*}]
set_input_delay {*}$core -max $shootdown_in $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {sd_ready sd_ack}]
set_output_delay {*}$core -max $shootdown_out $outputs
set_output_delay {*}$core -min 0 $outputs

# scan chains 0 to 10 and the test controls
set controls [get_ports {scan_en test_mode}]
set inputs {}
set outputs {}
for {set chain 0} {$chain < 11} {incr chain} {
    lappend inputs [get_ports scan_in\[$chain\]]
    lappend outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max $test_budget [concat $controls $inputs]
set_input_delay {*}$core -min 0 [concat $controls $inputs]
set_output_delay {*}$core -max $test_budget $outputs
set_output_delay {*}$core -min 0 $outputs
if {$mode eq "func"} {
    # The chains reach the far partitions over up to 455 um of channel, which with
    # half the period outside leaves less than a cycle. Their values are taken only
    # while scan_en is high, so func gives them two cycles and shift times them.
    set_multicycle_path 2 -setup -from $inputs
    set_multicycle_path 1 -hold -from $inputs
    set_multicycle_path 2 -setup -to $outputs
    set_multicycle_path 1 -hold -to $outputs
}
if {$flow} {
    # the flow gives the scan enable tree the same two cycles, into apb_clk flops too
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_multicycle_path 1 -hold -from [get_ports scan_en]
    set_max_delay [expr {2 * $core_period}] -from [get_ports scan_en] -to [get_clocks apb_clk]
}

# budgets on apb_clk
set apb_budget [expr {0.5 * $apb_period}]

# APB
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max $apb_budget $inputs
set_input_delay {*}$apb -min 0 $inputs
set outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max $apb_budget $outputs
set_output_delay {*}$apb -min 0 $outputs

# scan chain 11
set_input_delay {*}$apb -max $apb_budget [get_ports {scan_in[11]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb -max $apb_budget [get_ports {scan_out[11]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[11]}]

# resets
# Both resets are asserted asynchronously and leave through sync_2ff, in every
# mode, so only the wire to each first stage is bounded and it has no hold check.
# The input delay of 0 on the pin's own clock gives the bound a start.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# crossings between clk and apb_clk
# every crossing goes through a sync_2ff handshake, so data needs only a bound of one core period and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
