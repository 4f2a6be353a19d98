# A level that sets noise_repair to 0 has repairs leave the nets that
# neighbours' switching would disturb (resets, inputs of blocks, wires over
# hardened blocks) as they are.
if {[info exists ::noise_repair] && !$::noise_repair} {
    set_signoff_parts -noise_cures 0
    puts "settings: no repairs against crosstalk"
}

# The I/O ECO pads hold only at ends that miss its margin, and its repairs
# never place the die again. By default laypnr's hold repair also keeps
# slack in hand at ends that meet the margin, which added about 1,000 hold
# buffers to a top that met hold.
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq "io_eco"} {
    set ::repair_options {-skip_placing_again}
    set ::hold_repair_options {-skip_placing_again -hold_missed_only}
}

# A level that sets keep_port_buffers has every port keep a buffer of its
# own, an input's standing at its pin. Left to repair, an input of u_resp
# met its first buffer up to 98 um inside (run f1), which loaded the bank's
# return wire with 29 fF more than its constraints give, and repairs at the
# top took the buffers off req0_valid to req3_valid.
if {[info exists ::keep_port_buffers] && $::keep_port_buffers} {
    set_opt_config -keep_port_buffers 1
}
