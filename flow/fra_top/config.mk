export DESIGN_NAME = fra_top
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# The partition enters as its abstract, one timing view per corner, and the
# banks with their kit views, which are typical only.
PARTITION_VIEWS = $(FRA_ROOT)/build/views/fra_phy
BANK_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PARTITION_VIEWS)/fra_phy.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS) $(PARTITION_VIEWS)/fra_phy_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS) $(PARTITION_VIEWS)/fra_phy_fast.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

export SYNTH_NETLIST_FILES = $(FRA_ROOT)/build/synth/fra_top/fra_top.v
# Each stage times func and shift as scenes of their own, read by the
# script that the flow sources in place of its wire values.
export SDC_FILE = $(FRA_ROOT)/constraints/fra_top_func.sdc
export FRA_FUNC_SDC = $(SDC_FILE)
export FRA_SHIFT_SDC = $(FRA_ROOT)/constraints/fra_top_shift.sdc
export LAYER_PARASITICS_FILE = $(FRA_ROOT)/flow/scripts/mode_scenes.tcl
# Wires are estimated from the extraction rules from placement on. Priced
# with the platform's values, the data nets that routing takes round the
# crowded columns came out up to 45 ps slower than their estimate.
export ESTIMATES_FROM_RULES = 1

# Registers map to DFFHQN only, whose scan twin SDFH is swapped in after the
# floorplan; the platform's list is replaced because it is set after this file.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*

# FLOORPLAN
# Rows stop 2.5 um from every macro, so the 5 um channels between partitions
# hold no cells and the banks keep a keep-out for their pins.
export PRE_FLOORPLAN_TCL = $(FRA_ROOT)/flow/scripts/top_size.tcl
export FOOTPRINT_TCL = $(FRA_ROOT)/flow/scripts/floorplan_top.tcl
export POST_FLOORPLAN_TCL = $(FRA_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(FRA_ROOT)/flow/scripts/pdn_top.tcl
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The clock tree's upper levels, up to the nets that reach registers, the
# partitions and the banks, keep to M5 and M6, the low-resistance pair below
# the M7 stripes, from the first estimate on. Routed anywhere from M2 to
# M7, their delay after routing followed no estimate.
export CLOCK_TRUNK_LAYERS = M5-M6
export FASTROUTE_TCL = $(FRA_ROOT)/flow/scripts/route_layers_top.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FRA_ROOT)/flow/scripts/route_layers_top.tcl
# The middle columns, where every lane's crossbar bus and demand meet,
# keep about 0.1% of overflow after global routing, which is left to the
# detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion
# No repair at global route. Extracted after routing, the tree's branches
# came 80 ps apart where the estimates had them even, and repair on the
# global routes had then spent 12.6% of the cell area on hold buffers. The
# ECO evens the routed tree first and repairs on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1

# PLACEMENT
export FRA_SCAN_CHAINS = core_clk:0,1,2,3 reg_clk:4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FRA_ROOT)/flow/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The core reset's buffer tree is placed before setup repair and the clock
# tree, and repair leaves it alone. The test control nets, which are
# constant in both mode scenes, get their buffers there too.
export POST_DETAIL_PLACE_TCL = $(FRA_ROOT)/flow/scripts/place_post_top.tcl

# CLOCK TREE
# The constraints are read again after the tree, so that port budgets count
# from it, and timing is repaired then. The top leaves partition-port hold
# to the partition's own margin.
export PRE_CTS_TCL = $(FRA_ROOT)/flow/scripts/clock_plan_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FRA_ROOT)/flow/scripts/clock_tree_post.tcl
export HOLD_SLACK_MARGIN = 5

# ROUTING AND FINISH
# The final report analyses the supply grid, whose M8 and M9 straps need a
# resistance. The partition's routed layout is merged into the GDS.
export PRE_FINAL_REPORT_TCL = $(FRA_ROOT)/flow/scripts/final_layers_top.tcl
export ADDITIONAL_GDS = $(FRA_ROOT)/build/flow/fra_phy/results/asap7/fra_phy/base/6_final.gds
export SKIP_REPORT_METRICS = 1
