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
