# A level that sets noise_repair to 0 has repairs leave the nets that
# neighbours' switching would disturb (resets, inputs of blocks, wires over
# hardened blocks) as they are.
if {[info exists ::noise_repair] && !$::noise_repair} {
    set_signoff_parts -noise_cures 0
    puts "settings: no repairs against crosstalk"
}
