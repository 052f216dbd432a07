# TIMING VIEW AT ONE CORNER
# One corner per session: with several loaded, every view gets the slow
# corner's clock-to-output.
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
read_db $::env(DB)
read_libraries $::env(CORNER)
read_spef $::env(SPEF)

# Functional constraints without port drivers, which the model would
# otherwise count into every arc
set sdc_timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The derates stay. The model then takes them into its setup and hold arcs
# only, whose internal data and clock paths the chip's derate cannot reach,
# and leaves its delay arcs as they are, which the chip derates itself.
# Without them, every core-side input read 14 to 16 ps better than flat
# timing.
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(LIBERTY)
