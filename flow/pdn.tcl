add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
if {$supply_pin_layer eq "M7"} {
    foreach offset [supply_strap_offsets 2.0 10.8 0.544 0.16] {
        add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset $offset \
            -number_of_straps 1
    }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$supply_pin_layer eq "M7"} {
    # the default via array between M6 and M7 breaks the V6 spacing rule
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# memories: their supply pins run on M4, crossed here by M5
if {[llength [instances_of fakeram*]] > 0} {
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} \
        -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
    add_pdn_connect -grid memories -layers {M4 M5}
}

# hardened partitions: their M6 supply pins meet the M7 straps
# In sign-off's drop analysis the join at a partition's middle carries the
# whole current of its M6 pin, so the cuts stand 0.08 um apart both ways,
# which gives 21 cuts under a strap and leaves 48 nm between cuts (V6 needs 45).
if {[llength $::env(BLOCK_LEFS)] > 0} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {l1_bank l1_resp} \
        -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
}

pdngen
