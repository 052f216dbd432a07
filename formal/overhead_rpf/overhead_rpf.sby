[tasks]
prove
cover
slot_cycle bad
crc_slot_cycle bad
crc_without_rpf bad
reserved_bit bad

[options]
prove: mode prove
bad: mode prove
cover: mode cover
cover: depth 8
prove: depth 4
bad: depth 4
timeout 900

[engines]
prove: smtbmc yices
bad: smtbmc yices
cover: smtbmc yices

[script]
prove: tcl overhead_rpf.tcl good
cover: tcl overhead_rpf.tcl good
slot_cycle: tcl overhead_rpf.tcl slot_cycle
crc_slot_cycle: tcl overhead_rpf.tcl crc_slot_cycle
crc_without_rpf: tcl overhead_rpf.tcl crc_without_rpf
reserved_bit: tcl overhead_rpf.tcl reserved_bit

[files]
overhead_rpf.tcl
overhead_rpf_check.sv
slot_cycle.patch
crc_slot_cycle.patch
crc_without_rpf.patch
reserved_bit.patch
../../rtl/phy/fra_overhead.sv
