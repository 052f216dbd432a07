# ESTIMATES
# Placement, the clock-tree stage and every repair estimate their wires from
# the same extraction rules that the routed stage extracts with. The rules
# stay in force (-flow) when the platform's script sets its stock wire
# values, which are drawn from other designs, and when a later stage sources
# that script again. The cut layers' resistance is set first, from the kit's
# estimate values, as for every extraction of the project.
source $::env(FRA_ROOT)/flow/scripts/via_resistance.tcl
set_extraction_rules_file -flow $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
