# The clock buffer of one bank given 200 ps of delay, as a bank left on a long branch
set bank [lindex [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] 0]
set sink [get_pins [get_full_name $bank]/wclk]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output && is_hierarchical == false"]
set cell [get_cells -of_objects $driver]
set input [get_pins -of_objects $cell -filter "direction == input"]
set_assigned_delay -cell -from $input -to $driver 200.0
puts "case: [get_full_name $cell] at [get_full_name $bank] takes 200 ps"
