[tasks]
prove
cover
read_gate_on_write_enable bad
read_gate_late bad
write_gate_on_read_enable bad
write_gate_no_test_enable bad

[options]
prove: mode prove
bad: mode prove
cover: mode cover
cover: depth 16
prove: depth 3
bad: depth 3
multiclock on
timeout 900

[engines]
prove: smtbmc yices
bad: smtbmc yices
cover: smtbmc yices

[script]
prove: tcl bank_clock.tcl good
cover: tcl bank_clock.tcl good
read_gate_on_write_enable: tcl bank_clock.tcl read_gate_on_write_enable
read_gate_late: tcl bank_clock.tcl read_gate_late
write_gate_on_read_enable: tcl bank_clock.tcl write_gate_on_read_enable
write_gate_no_test_enable: tcl bank_clock.tcl write_gate_no_test_enable

[files]
bank_clock.tcl
bank_clock_check.sv
bank_reference.sv
icg_model.sv
../../rtl/common/fra_clock_gate.sv
../../rtl/top/fra_bank.sv
../../macros/fakeregfile_64x64.sv
