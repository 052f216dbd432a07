# OWN CHECKS
# The project's checks beyond the sign-off command. Each reads the final
# views of both levels, named below. With OWN_VIEWS=estimated the netlists
# and placement-estimated parasitics of earlier stages stand in for them
# (make own-estimated-views first).
OWN_DIR = $(FRA_ROOT)/build/own
SIGNOFF_OUT = $(FRA_ROOT)/build/signoff
ESTIMATED_DIR = $(OWN_DIR)/estimated
PHY_STAGE ?= 3_place
TOP_STAGE ?= 4_cts
ifeq ($(OWN_VIEWS),estimated)
PHY_FINAL_NETLIST = $(ESTIMATED_DIR)/fra_phy.v
TOP_FINAL_NETLIST = $(ESTIMATED_DIR)/fra_top.v
PHY_PARASITICS = $(ESTIMATED_DIR)/fra_phy
TOP_PARASITICS = $(ESTIMATED_DIR)/fra_top
PHY_LAYOUT = $(PHY_RESULTS)/$(PHY_STAGE).odb
TOP_LAYOUT = $(TOP_RESULTS)/$(TOP_STAGE).odb
endif
PHY_FINAL_NETLIST ?= $(SIGNOFF_OUT)/fra_phy/layout/final.v
TOP_FINAL_NETLIST ?= $(SIGNOFF_OUT)/fra_top/layout/final.v
PHY_PARASITICS ?= $(SIGNOFF_OUT)/fra_phy/parasitics
TOP_PARASITICS ?= $(SIGNOFF_OUT)/fra_top/parasitics
PHY_LAYOUT ?= $(PHY_RESULTS)/6_final.odb
TOP_LAYOUT ?= $(TOP_ECO)/6_final.odb
PHY_REPORT ?= $(SIGNOFF_OUT)/fra_phy/report.json
TOP_REPORT ?= $(SIGNOFF_OUT)/fra_top/report.json
TOP_ABSTRACT ?= $(FRA_ROOT)/build/views/fra_top/fra_top.lef
# The constraints of the layouts' commit, where older layouts are checked
OWN_CONSTRAINTS ?= $(FRA_ROOT)/constraints
OWN_CHECKS = own-flat-timing own-clock-tree own-clock-slew own-hold-budget own-floorplan own-m7 own-ir own-reset own-scan
OWN_CORNERS = SS:slow TT:typical FF:fast
OWN_MODES = func shift

SIMULATE = poppy sim -nospecify --seed 1 --threads $(THREADS)
CELL_MODELS = $(OWN_DIR)/cells.v
BANK_MODEL = $(FRA_ROOT)/macros/fakeregfile_64x64.sv

.PHONY: own-flat-timing own-clock-tree own-clock-slew own-hold-budget own-floorplan own-ir own-reset own-scan \
	own-m7 own-estimated-views own-check-cases

# Flat setup and hold in each mode at each corner
own-flat-timing:
	mkdir -p $(OWN_DIR)
	status=0; \
	for entry in $(OWN_CORNERS); do \
		name=$${entry%%:*}; \
		for mode in $(OWN_MODES); do \
			CONSTRAINTS=$(OWN_CONSTRAINTS) CORNER=$${entry##*:} MODE=$$mode TOP_NETLIST=$(TOP_FINAL_NETLIST) PHY_NETLIST=$(PHY_FINAL_NETLIST) \
			TOP_SPEF=$(TOP_PARASITICS)/$$name.spef PHY_SPEF=$(PHY_PARASITICS)/$$name.spef EDIT=$(EDIT) \
			$(LAYOUT_SHELL) checks/own_flat_timing.tcl > $(OWN_DIR)/flat_timing_$${name}_$$mode.log 2>&1 || status=1; \
			grep -E "^(PASS|FAIL)|worst" $(OWN_DIR)/flat_timing_$${name}_$$mode.log; \
		done; \
	done; \
	exit $$status

# Clock insertion and skew at each corner, in functional mode: core_clk
# across the hierarchy, each phy_clkK at its partition's flops
own-clock-tree:
	mkdir -p $(OWN_DIR)
	status=0; \
	for entry in $(OWN_CORNERS); do \
		name=$${entry%%:*}; \
		CONSTRAINTS=$(OWN_CONSTRAINTS) CORNER=$${entry##*:} MODE=func TOP_NETLIST=$(TOP_FINAL_NETLIST) PHY_NETLIST=$(PHY_FINAL_NETLIST) \
		TOP_SPEF=$(TOP_PARASITICS)/$$name.spef PHY_SPEF=$(PHY_PARASITICS)/$$name.spef EDIT=$(EDIT) \
		$(LAYOUT_SHELL) checks/own_clock_tree.tcl > $(OWN_DIR)/clock_tree_$$name.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|clock|core_clk|phy_clk|reg_clk)" $(OWN_DIR)/clock_tree_$$name.log; \
	done; \
	exit $$status

# Slew on the clock trees in each mode at each corner, where the
# constraints limit it
own-clock-slew:
	mkdir -p $(OWN_DIR)
	status=0; \
	for entry in $(OWN_CORNERS); do \
		name=$${entry%%:*}; \
		for mode in $(OWN_MODES); do \
			CONSTRAINTS=$(OWN_CONSTRAINTS) CORNER=$${entry##*:} MODE=$$mode TOP_NETLIST=$(TOP_FINAL_NETLIST) PHY_NETLIST=$(PHY_FINAL_NETLIST) \
			TOP_SPEF=$(TOP_PARASITICS)/$$name.spef PHY_SPEF=$(PHY_PARASITICS)/$$name.spef EDIT=$(EDIT) \
			$(LAYOUT_SHELL) checks/own_clock_slew.tcl > $(OWN_DIR)/clock_slew_$${name}_$$mode.log 2>&1 || status=1; \
			grep -E "^(PASS|FAIL|core_clk|phy_clk|reg_clk|scan_clk)|constraints set no" $(OWN_DIR)/clock_slew_$${name}_$$mode.log; \
		done; \
	done; \
	exit $$status

# Hold buffers by cause at each level
own-hold-budget:
	mkdir -p $(OWN_DIR)
	status=0; \
	for level in fra_phy:$(PHY_LAYOUT) fra_top:$(TOP_LAYOUT); do \
		LEVEL=$${level%%:*} DB=$${level#*:} EDIT=$(EDIT) $(LAYOUT_SHELL) checks/own_hold_budget.tcl \
			> $(OWN_DIR)/hold_budget_$${level%%:*}.log 2>&1 || status=1; \
		sed -n '/hold buffers, against/,$$p' $(OWN_DIR)/hold_budget_$${level%%:*}.log; \
	done; \
	exit $$status

# Die area and the top's aspect, threshold share, partition utilization
# and channels
own-floorplan:
	mkdir -p $(OWN_DIR)
	status=0; \
	for level in fra_phy:$(PHY_LAYOUT) fra_top:$(TOP_LAYOUT); do \
		LEVEL=$${level%%:*} DB=$${level#*:} PHY_LEF=$(PHY_ABSTRACT)/fra_phy.lef EDIT=$(EDIT) \
			$(LAYOUT_SHELL) checks/own_floorplan_targets.tcl > $(OWN_DIR)/floorplan_$${level%%:*}.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|fra_|channel)" $(OWN_DIR)/floorplan_$${level%%:*}.log; \
	done; \
	exit $$status

# The M7 stripes kept for the chip, on the top's final DEF
TOP_FINAL_DEF ?= $(TOP_ECO)/6_final.def
own-m7:
	mkdir -p $(OWN_DIR)
	DB=$(TOP_LAYOUT) STRIPES=$(OWN_DIR)/m7_stripes.txt $(LAYOUT_SHELL) checks/own_m7_stripes.tcl > $(OWN_DIR)/m7_stripes.log 2>&1
	python3 checks/own_m7_stripes.py $(TOP_FINAL_DEF) $(OWN_DIR)/m7_stripes.txt $(TOP_ABSTRACT)

own-ir:
	PHY_REPORT=$(PHY_REPORT) TOP_REPORT=$(TOP_REPORT) tclsh checks/own_ir_sum.tcl

# SIMULATION
# Four states from an unknown start, on the flat netlist with the kit's
# cell models, which run without their timing blocks.
$(CELL_MODELS): checks/own_cell_models.tcl
	mkdir -p $(@D)
	tclsh checks/own_cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

own-reset: $(CELL_MODELS)
	$(SIMULATE) --top own_reset_tb $(FRA_ROOT)/checks/own_reset_tb.sv $(TOP_FINAL_NETLIST) $(PHY_FINAL_NETLIST) \
		$(CELL_MODELS) $(BANK_MODEL) > $(OWN_DIR)/reset.log 2>&1; status=$$?; \
	grep -E "PASS|FAIL|unknown|after reset" $(OWN_DIR)/reset.log; exit $$status

own-scan: $(CELL_MODELS)
	TOP_NETLIST=$(TOP_FINAL_NETLIST) PHY_NETLIST=$(PHY_FINAL_NETLIST) CHAIN_TABLE=$(OWN_DIR)/chains.txt \
		$(LAYOUT_SHELL) checks/own_scan_chains.tcl > $(OWN_DIR)/scan_chains.log 2>&1 \
		|| { grep FAIL $(OWN_DIR)/scan_chains.log; exit 1; }
	grep -E "chains hold" $(OWN_DIR)/scan_chains.log
	$(SIMULATE) --top own_scan_flush_tb $(FRA_ROOT)/checks/own_scan_flush_tb.sv $(TOP_FINAL_NETLIST) $(PHY_FINAL_NETLIST) \
		$(CELL_MODELS) $(BANK_MODEL) +chains=$(OWN_DIR)/chains.txt > $(OWN_DIR)/scan_flush.log 2>&1; status=$$?; \
	grep -E "^chain|PASS|FAIL" $(OWN_DIR)/scan_flush.log; exit $$status

# EARLIER STAGES
# Netlists and placement-estimated parasitics of each level's stage
own-estimated-views:
	mkdir -p $(ESTIMATED_DIR)/fra_phy $(ESTIMATED_DIR)/fra_top
	DB=$(PHY_RESULTS)/$(PHY_STAGE).odb NETLIST=$(ESTIMATED_DIR)/fra_phy.v SPEF=$(ESTIMATED_DIR)/fra_phy/SS.spef \
		$(LAYOUT_SHELL) checks/own_views.tcl > $(ESTIMATED_DIR)/fra_phy.log 2>&1 || { tail -5 $(ESTIMATED_DIR)/fra_phy.log; exit 1; }
	DB=$(TOP_RESULTS)/$(TOP_STAGE).odb NETLIST=$(ESTIMATED_DIR)/fra_top.v SPEF=$(ESTIMATED_DIR)/fra_top/SS.spef \
		MACRO_VIEWS="$(TOP_VIEWS)" $(LAYOUT_SHELL) checks/own_views.tcl > $(ESTIMATED_DIR)/fra_top.log 2>&1 \
		|| { tail -5 $(ESTIMATED_DIR)/fra_top.log; exit 1; }
	for level in fra_phy fra_top; do \
		ln -sf SS.spef $(ESTIMATED_DIR)/$$level/TT.spef; \
		ln -sf SS.spef $(ESTIMATED_DIR)/$$level/FF.spef; \
	done

# BAD CASES
# Each check must fail on its case in tests/cases, with the message that
# the case is made for.
CASES = $(FRA_ROOT)/tests/cases
expect_failure = if $(1) > $(OWN_DIR)/case.log 2>&1; then echo "$(2) passed the check"; exit 1; fi; \
	grep -m1 "$(3)" $(OWN_DIR)/case.log | sed "s|^|$(2): |" | grep . || { echo "$(2) failed otherwise"; exit 1; }

own-check-cases: $(CELL_MODELS)
	$(call expect_failure,CONSTRAINTS=$(OWN_CONSTRAINTS) CORNER=slow MODE=func TOP_NETLIST=$(TOP_FINAL_NETLIST) PHY_NETLIST=$(PHY_FINAL_NETLIST) \
		TOP_SPEF=$(TOP_PARASITICS)/SS.spef PHY_SPEF=$(PHY_PARASITICS)/SS.spef EDIT=$(CASES)/own_flat_timing_late.tcl \
		$(LAYOUT_SHELL) checks/own_flat_timing.tcl,own_flat_timing_late.tcl,FAIL: setup at slow in func)
	$(call expect_failure,CONSTRAINTS=$(OWN_CONSTRAINTS) CORNER=slow MODE=func TOP_NETLIST=$(TOP_FINAL_NETLIST) PHY_NETLIST=$(PHY_FINAL_NETLIST) \
		TOP_SPEF=$(TOP_PARASITICS)/SS.spef PHY_SPEF=$(PHY_PARASITICS)/SS.spef EDIT=$(CASES)/own_clock_tree_late.tcl \
		$(LAYOUT_SHELL) checks/own_clock_tree.tcl,own_clock_tree_late.tcl,FAIL: core_clk insertion)
	$(call expect_failure,CONSTRAINTS=$(OWN_CONSTRAINTS) CORNER=slow MODE=func TOP_NETLIST=$(TOP_FINAL_NETLIST) PHY_NETLIST=$(PHY_FINAL_NETLIST) \
		TOP_SPEF=$(TOP_PARASITICS)/SS.spef PHY_SPEF=$(PHY_PARASITICS)/SS.spef EDIT=$(CASES)/own_clock_tree_bank_leaf.tcl \
		$(LAYOUT_SHELL) checks/own_clock_tree.tcl,own_clock_tree_bank_leaf.tcl,FAIL: core_clk insertion .*(bank clock pins))
	$(call expect_failure,CONSTRAINTS=$(OWN_CONSTRAINTS) CORNER=slow MODE=func TOP_NETLIST=$(TOP_FINAL_NETLIST) PHY_NETLIST=$(PHY_FINAL_NETLIST) \
		TOP_SPEF=$(TOP_PARASITICS)/SS.spef PHY_SPEF=$(PHY_PARASITICS)/SS.spef EDIT=$(CASES)/own_clock_tree_phy_leaf.tcl \
		$(LAYOUT_SHELL) checks/own_clock_tree.tcl,own_clock_tree_phy_leaf.tcl,FAIL: phy_clk3 skew)
	$(call expect_failure,CONSTRAINTS=$(OWN_CONSTRAINTS) CORNER=slow MODE=func TOP_NETLIST=$(TOP_FINAL_NETLIST) PHY_NETLIST=$(PHY_FINAL_NETLIST) \
		TOP_SPEF=$(TOP_PARASITICS)/SS.spef PHY_SPEF=$(PHY_PARASITICS)/SS.spef EDIT=$(CASES)/own_clock_slew_tight.tcl \
		$(LAYOUT_SHELL) checks/own_clock_slew.tcl,own_clock_slew_tight.tcl,FAIL: core_clk has)
	$(call expect_failure,LEVEL=fra_phy DB=$(PHY_LAYOUT) EDIT=$(CASES)/own_hold_every_cell.tcl \
		$(LAYOUT_SHELL) checks/own_hold_budget.tcl,own_hold_every_cell.tcl,FAIL: fra_phy hold buffers take)
	$(call expect_failure,LEVEL=fra_phy DB=$(PHY_LAYOUT) EDIT=$(CASES)/own_floorplan_slvt.tcl \
		$(LAYOUT_SHELL) checks/own_floorplan_targets.tcl,own_floorplan_slvt.tcl,FAIL: SLVT cells are)
	$(call expect_failure,LEVEL=fra_top DB=$(TOP_LAYOUT) EDIT=$(CASES)/own_floorplan_wide_channel.tcl \
		$(LAYOUT_SHELL) checks/own_floorplan_targets.tcl,own_floorplan_wide_channel.tcl,FAIL: channel of)
	$(call expect_failure,LEVEL=fra_phy DB=$(PHY_LAYOUT) EDIT=$(CASES)/own_floorplan_sparse.tcl \
		$(LAYOUT_SHELL) checks/own_floorplan_targets.tcl,own_floorplan_sparse.tcl,FAIL: partition utilization)
	$(call expect_failure,LEVEL=fra_phy DB=$(PHY_LAYOUT) EDIT=$(CASES)/own_floorplan_tall.tcl \
		$(LAYOUT_SHELL) checks/own_floorplan_targets.tcl,own_floorplan_tall.tcl,FAIL: fra_phy die area)
	$(call expect_failure,LEVEL=fra_top DB=$(TOP_LAYOUT) EDIT=$(CASES)/own_floorplan_tall.tcl \
		$(LAYOUT_SHELL) checks/own_floorplan_targets.tcl,own_floorplan_tall.tcl,FAIL: fra_top die area)
	$(call expect_failure,LEVEL=fra_top DB=$(TOP_LAYOUT) EDIT=$(CASES)/own_floorplan_wide.tcl \
		$(LAYOUT_SHELL) checks/own_floorplan_targets.tcl,own_floorplan_wide.tcl,FAIL: fra_top aspect)
	$(call expect_failure,python3 checks/own_m7_stripes.py $(CASES)/own_m7_stripes_wire.def,own_m7_stripes_wire.def,FAIL: 1 M7 wires)
	$(call expect_failure,python3 checks/own_m7_stripes.py $(CASES)/own_m7_abstract_closed.def "" $(CASES)/own_m7_abstract_closed.lef,own_m7_abstract_closed.lef,FAIL: the abstract obstructs)
	$(call expect_failure,PHY_REPORT=$(CASES)/own_ir_partition.json TOP_REPORT=$(CASES)/own_ir_top.json \
		tclsh checks/own_ir_sum.tcl,own_ir_partition.json,FAIL: the drop on VDD)
	$(call expect_failure,$(SIMULATE) --top own_reset_tb $(FRA_ROOT)/checks/own_reset_tb.sv $(TOP_FINAL_NETLIST) \
		$(CASES)/own_reset_unknown_phy.v $(CELL_MODELS) $(BANK_MODEL),own_reset_unknown_phy.v,unknown phy_data)
	TOP_NETLIST=$(TOP_FINAL_NETLIST) PHY_NETLIST=$(CASES)/own_scan_stuck_phy.v CHAIN_TABLE=$(OWN_DIR)/case_chains.txt \
		$(LAYOUT_SHELL) checks/own_scan_chains.tcl > $(OWN_DIR)/case_chains.log 2>&1
	$(call expect_failure,$(SIMULATE) --top own_scan_flush_tb $(FRA_ROOT)/checks/own_scan_flush_tb.sv $(TOP_FINAL_NETLIST) \
		$(CASES)/own_scan_stuck_phy.v $(CELL_MODELS) $(BANK_MODEL) +chains=$(OWN_DIR)/case_chains.txt,own_scan_stuck_phy.v,FAIL: chain 5 does not shift)
