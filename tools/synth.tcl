set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, RVT first for the units and the registers, then LVT and SLVT.
# The macros' views come last because their time unit is ns.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
foreach view $::env(SYNTH_MACRO_LIBS) {
    read_liberty $view
}

# Every register must have a scan twin (SDFH, QN only), so only DFFHQN is
# mapped. Clock gates are instantiated by the RTL and never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}

# SOURCES
set parameters {}
if {$::env(SYNTH_DEPTH) ne ""} {
    set parameters [list -parameter DEPTH=$::env(SYNTH_DEPTH)]
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}

# REGISTERS
# Registers keep their names and polarity so that the RTL check and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates and clock muxes are kept as written, even where always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == fra_clock_mux"]

# BUILD
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
