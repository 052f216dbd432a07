# One leaf driver of phy_clk3's tree given 300 ps of delay, as a leaf left undersized
set sink [lindex [all_registers -clock phy_clk3 -clock_pins] 0]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output && is_hierarchical == false"]
set cell [get_cells -of_objects $driver]
set input [get_pins -of_objects $cell -filter "direction == input"]
set_assigned_delay -cell -from $input -to $driver 300.0
puts "case: [get_full_name $cell] takes 300 ps"
