set case [lindex $argv 0]
set text [read [open fra_bank.sv]]
set edited $text

# BAD CASES
# Each edits the bank's text before it is read, and must change it.
switch $case {
  good {}
  read_gate_on_write_enable {
    regsub {(u_read_gate \(.*?\.enable\s*\()read_enable} $text {\1write_enable} edited
  }
  read_gate_late {
    regsub {(u_read_gate \(.*?\.enable\s*\()read_enable} $text {\1read_enable_late} edited
    regsub {\n  // PORT CLOCK GATES} $edited "\n  logic read_enable_late;\n  always_ff @(posedge clk) read_enable_late <= read_enable;\n&" edited
  }
  write_gate_on_read_enable {
    regsub {(u_write_gate \(.*?\.enable\s*\()write_enable} $text {\1read_enable} edited
  }
  write_gate_no_test_enable {
    regsub {(u_write_gate \(.*?\.test_enable\s*\()scan_en} $text {\11'b0} edited
  }
  default {
    error "unknown case $case"
  }
}
if {$case ne "good" && $edited eq $text} {
  error "case $case left the bank unchanged"
}
set file [open bank_under_proof.sv w]
puts -nonewline $file $edited
close $file

# BANKS
# Each bank is flattened with its contents as a port for the properties.
yosys read_verilog -sv -formal icg_model.sv fra_clock_gate.sv fakeregfile_64x64.sv bank_under_proof.sv bank_reference.sv
yosys hierarchy -check
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map

foreach module {fra_bank bank_reference} {
  yosys cd $module
  set words {}
  for {set address 63} {$address >= 0} {incr address -1} {
    lappend words "\\u_macro.memory\[$address\]"
  }
  yosys add -output memory_words 4096
  yosys connect -set memory_words [join $words ,]
  yosys cd ..
}
yosys expose fra_bank/w:read_clock fra_bank/w:write_clock

# PROPERTIES
# The data cases check the data alone, so that they must fail there.
set check_clocks [expr {$case ni {read_gate_on_write_enable read_gate_late write_gate_on_read_enable}}]
yosys read_verilog -sv -formal bank_clock_check.sv
yosys hierarchy -check -top bank_clock_check -chparam CHECK_CLOCKS $check_clocks
yosys proc
yosys flatten
