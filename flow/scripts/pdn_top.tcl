# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2, upright M5 straps in the strip, flat M6 straps over
# everything, and the chip's M8 and M9 mesh, whose M9 straps are the pins.
# M7 carries no supply: a third of its tracks are the chip's, the rest are
# signal tracks.
# M6 and M8 both run east to west. Each M8 pair lies in the gap between two
# M6 pairs and joins the M5 straps where they cross them. The stacks are
# three cuts tall, so that their M6 pads stay under the deck's 0.64 um limit
# and their M7 pads are one track wide, not bars along the strap.
# The bumps feed a single M9 strap each, so M8 and M9 are dense enough to
# spread a bump's current within a few microns.
set m6_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513
set m8_width 1.2
set m8_spacing 1.0
set m6_gap [expr {$m6_pitch - 2 * $m6_width - $m6_spacing}]
set m8_offset [expr {$m6_offset + $m6_pitch - $m6_gap + ($m6_gap - 2 * $m8_width - $m8_spacing) / 2}]
set m9_width 2.0
set m9_pitch 6.0

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m6_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 3
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANKS
# A bank draws a tenth of the top's current through its own 8 x 28 um, so
# it gets M5 straps of its own across every pair of its M4 rails, stacked up
# to each M8 strap above it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 0.384 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 3

# PARTITIONS
# Their M5 straps are their supply pins. The top's M6 and M8 straps cross
# them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fra_phy
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 3
