# PARASITICS
# The kit has one rule set, so there is one extraction corner, read from the
# DEF as sign-off reads it.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The technology LEF gives the cut layers no resistance. These are the kit's
# values for the estimates (setRC.tcl, in kilohms), in ohms, as sign-off
# takes them; V9 carries only supply.
dict for {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
