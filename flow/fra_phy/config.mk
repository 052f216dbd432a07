export DESIGN_NAME = fra_phy
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

export SYNTH_NETLIST_FILES = $(FRA_ROOT)/build/synth/fra_phy/fra_phy.v
export SDC_FILE = $(FRA_ROOT)/constraints/fra_phy.sdc
export FRA_SDC_FILE = $(SDC_FILE)

# Registers map to DFFHQN only, whose scan twin SDFH is swapped in after the
# floorplan; the platform's list is replaced because it is set after this file.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FRA_ROOT)/flow/scripts/partition_size.tcl
export FOOTPRINT_TCL = $(FRA_ROOT)/flow/scripts/pins_phy.tcl
export POST_FLOORPLAN_TCL = $(FRA_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(FRA_ROOT)/flow/scripts/pdn_phy.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export FRA_SCAN_CHAINS = core_clk:0 phy_clk:1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FRA_ROOT)/flow/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FRA_ROOT)/flow/scripts/place_repair.tcl

# CLOCK TREE
# The chains are ordered again by clock leaf once the tree stands, then the
# constraints are read again, so that port budgets count from the tree, and
# timing is repaired. The hold margin for the top's side of the core ports
# is in the constraints, so repair adds none of its own.
export PRE_CTS_TCL = $(FRA_ROOT)/flow/scripts/clock_plan_phy.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FRA_ROOT)/flow/scripts/clock_tree_post_phy.tcl
export HOLD_SLACK_MARGIN = 0

# ROUTING
# The ECO runs on the routed database in the filler step, before the filler
# cells take the free sites.
export PRE_FILLCELL_TCL = $(FRA_ROOT)/flow/scripts/eco_phy.tcl
