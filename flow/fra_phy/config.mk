export DESIGN_NAME = fra_phy
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

export SYNTH_NETLIST_FILES = $(FRA_ROOT)/build/synth/fra_phy/fra_phy.v
# Each stage times func and shift as scenes of their own, read by the
# script that the flow sources in place of its wire values.
export SDC_FILE = $(FRA_ROOT)/constraints/fra_phy_func.sdc
export FRA_FUNC_SDC = $(SDC_FILE)
export FRA_SHIFT_SDC = $(FRA_ROOT)/constraints/fra_phy_shift.sdc
export LAYER_PARASITICS_FILE = $(FRA_ROOT)/flow/scripts/mode_scenes.tcl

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
# Once the tree stands, the core-side input registers move to an early
# branch, the chains are ordered again by clock leaf, and both modes'
# constraints are read again, so that port budgets count from the tree,
# before timing is repaired. The hold margin for the top's side of the core
# ports is in the constraints, so repair adds none of its own.
export PRE_CTS_TCL = $(FRA_ROOT)/flow/scripts/clock_plan_phy.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FRA_ROOT)/flow/scripts/clock_tree_post_phy.tcl
export HOLD_SLACK_MARGIN = 0

# ROUTING
# The ECO runs on the routed database in the filler step, before the filler
# cells take the free sites.
export PRE_FILLCELL_TCL = $(FRA_ROOT)/flow/scripts/eco_phy.tcl
# Timing is repaired after the tree and in the ECO, not on global routes.
# Their estimates read hold at the core-side inputs a few ps short of what
# extraction gives, and a repair there enlarged some 50 hold buffers that
# the routed design did not need.
export SKIP_INCREMENTAL_REPAIR = 1
