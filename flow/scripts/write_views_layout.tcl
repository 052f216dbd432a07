# LEF, NETLIST AND DEF OF A FINAL DATABASE
read_db $::env(DB)
if {[[ord::get_db_block] getName] ne $::env(LEVEL)} {
    error "$::env(DB) holds [[ord::get_db_block] getName], not $::env(LEVEL)"
}
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# Fill, taps and decaps have no signal pins and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)

# The DEF for extraction and streaming, without routing obstructions, as the
# flow writes its final DEF
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(DEF)
