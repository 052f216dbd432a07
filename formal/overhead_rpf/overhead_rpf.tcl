set case [lindex $argv 0]

# BAD CASES
# Each is a patch on a copy of the generator, which must apply and change it.
file copy -force fra_overhead.sv overhead_under_proof.sv
if {$case ne "good"} {
  exec patch -s --no-backup-if-mismatch overhead_under_proof.sv $case.patch
  if {[read [open overhead_under_proof.sv]] eq [read [open fra_overhead.sv]]} {
    error "case $case left the generator unchanged"
  }
}

# GENERATOR
# The native reader takes no return statement, so the generator goes
# through the SystemVerilog plugin.
yosys plugin -i slang
yosys read_slang overhead_under_proof.sv --top fra_overhead
yosys hierarchy -check -top fra_overhead
yosys proc
yosys cd fra_overhead
yosys add -output crc_state 16
yosys connect -set crc_state crc
yosys cd ..

# PROPERTIES
yosys read_verilog -sv -formal overhead_rpf_check.sv
yosys hierarchy -check -top overhead_rpf_check
yosys proc
yosys flatten
