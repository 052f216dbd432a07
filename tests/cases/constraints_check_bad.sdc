# The partition's flow constraints with an exception on a pin that does not
# exist, which the constraints check must find
source [file join [file dirname [info script]] .. .. constraints fra_phy.sdc]
# Stale name of a removed register
set_false_path -hold -to [get_pins u_removed_register/D]
