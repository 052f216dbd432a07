# The wire into one bank's write clock pin given 300 ps, as a bank left on a long branch
set bank [lindex [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] 0]
set sink [get_pins [get_full_name $bank]/wclk]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output && is_hierarchical == false"]
set_assigned_delay -net -from $driver -to $sink 300.0
puts "case: the wire from [get_full_name $driver] to [get_full_name $sink] takes 300 ps"
