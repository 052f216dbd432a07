export FRA_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6

PHY_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/phy/*.sv))
TOP_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/phy/fra_phy.sv
TOP_BOX_LIBS = $(wildcard $(PHY_ABSTRACT)/fra_phy_slow.lib)

include tools/tools.mk
include ci.mk
include model/model.mk
include picture.mk
include formal/formal.mk
include tests/bench/bench.mk
include tests/bank_rates/bank_rates.mk
include power.mk

.PHONY: synth-phy synth-top place-phy place-top cts-phy cts-top route-top eco-top finish-top top-gds clock-top net-table-top signoff signoff-phy signoff-top release grt-phy route-phy finish-phy phy-gds check-phy check-top hold-phy hold-top ci-flow ci-check-cases equivalence-phy clean-flow

# SYNTHESIS
synth-phy: $(PHY_SYNTH_DIR)/fra_phy.v
synth-top: $(TOP_SYNTH_DIR)/fra_top.v

# LAYOUT
# The flow starts from the synthesized netlist, so its own synthesis step is
# skipped by giving it the netlist and constraints under its own names.
PHY_ABSTRACT = build/views/fra_phy
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile $(FLOW_TOOL_VARS)
PHY_WORK = $(FRA_ROOT)/build/flow/fra_phy
PHY_RESULTS = $(PHY_WORK)/results/asap7/fra_phy/base
PHY_FLOW = $(FLOW) DESIGN_CONFIG=$(FRA_ROOT)/flow/fra_phy/config.mk WORK_HOME=$(PHY_WORK) \
	-o $(PHY_RESULTS)/1_2_yosys.v -o $(PHY_RESULTS)/1_2_yosys.sdc

# A stamp holds the checksum of a level's flow inputs: the netlist, the
# constraints, the settings and the scripts. It is written again only when
# that content changes, so the flow starts again for a real change and not
# for a new date.
FLOW_SCRIPTS = $(sort $(wildcard flow/scripts/*.tcl)) tools/tools.mk tools/estimates.tcl tools/clock_routing.tcl
PHY_FLOW_INPUTS = $(PHY_SYNTH_DIR)/fra_phy.v $(sort $(wildcard constraints/fra_phy*.sdc)) \
	flow/fra_phy/config.mk $(FLOW_SCRIPTS)
define content_stamp
	mkdir -p $(@D)
	cat $^ | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new
endef

$(PHY_WORK)/inputs.sha: $(PHY_FLOW_INPUTS)
	$(content_stamp)

$(PHY_RESULTS)/1_2_yosys.v: $(PHY_WORK)/inputs.sha
	mkdir -p $(@D)
	rm -f $(@D)/[1-6]_*
	cp $(PHY_SYNTH_DIR)/fra_phy.v $@
	cp constraints/fra_phy.sdc $(@D)/1_2_yosys.sdc

place-phy: $(PHY_RESULTS)/1_2_yosys.v
	$(PHY_FLOW) place
	LEVEL=fra_phy RESULTS=$(PHY_RESULTS) $(LAYOUT_SHELL) flow/scripts/placement_report.tcl \
		| tee $(PHY_WORK)/placement_report.txt

TOP_WORK = $(FRA_ROOT)/build/flow/fra_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/fra_top/base
TOP_FLOW = $(FLOW) DESIGN_CONFIG=$(FRA_ROOT)/flow/fra_top/config.mk WORK_HOME=$(TOP_WORK) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_VIEWS = slow {$(PHY_ABSTRACT)/fra_phy_slow.lib $(MACRO_LIBS)} fast {$(PHY_ABSTRACT)/fra_phy_fast.lib $(MACRO_LIBS)}

TOP_FLOW_INPUTS = $(TOP_SYNTH_DIR)/fra_top.v $(sort $(wildcard constraints/fra_top*.sdc)) \
	flow/fra_top/config.mk $(FLOW_SCRIPTS) \
	$(addprefix $(PHY_ABSTRACT)/,fra_phy.lef fra_phy_slow.lib fra_phy_fast.lib)

$(TOP_WORK)/inputs.sha: $(TOP_FLOW_INPUTS)
	$(content_stamp)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_WORK)/inputs.sha
	mkdir -p $(@D)
	rm -f $(@D)/[1-6]_*
	rm -rf $(TOP_WORK)/results/asap7/fra_top/eco
	cp $(TOP_SYNTH_DIR)/fra_top.v $@
	echo "source $(FRA_ROOT)/constraints/fra_top_func.sdc" > $(@D)/1_2_yosys.sdc

place-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) place
	LEVEL=fra_top RESULTS=$(TOP_RESULTS) MACRO_VIEWS="$(TOP_VIEWS)" $(LAYOUT_SHELL) flow/scripts/placement_report.tcl \
		| tee $(TOP_WORK)/placement_report.txt

# The clock-tree stage, from the placed databases
cts-phy: $(PHY_RESULTS)/1_2_yosys.v
	$(PHY_FLOW) cts

cts-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) cts

# The partition's routing, ECO and fill, and its final database, DEF and GDS.
# The ECO runs on the routed database, ahead of the filler cells.
grt-phy: $(PHY_RESULTS)/1_2_yosys.v
	$(PHY_FLOW) grt

route-phy: $(PHY_RESULTS)/1_2_yosys.v
	$(PHY_FLOW) route

finish-phy: $(PHY_RESULTS)/1_2_yosys.v
	$(PHY_FLOW) finish

# From a clean checkout to the partition's GDS, DEF and views
phy-gds: synth-phy
	$(MAKE) finish-phy
	$(MAKE) views-phy

# The top's routing, then its ECO on the routed database, written to the
# eco variant, where fill, the final database, DEF and GDS follow. The GDS
# takes in the partition's own.
TOP_ECO = $(TOP_WORK)/results/asap7/fra_top/eco
PHY_GDS = $(PHY_RESULTS)/6_final.gds

route-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) $(TOP_RESULTS)/5_2_route.odb

$(TOP_ECO)/5_2_route.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP_ECO_SCRIPT)
	$(TOP_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco run

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/5_2_route.odb $(PHY_GDS)
	$(TOP_FLOW) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

eco-top: route-top
	$(MAKE) $(TOP_ECO)/5_2_route.odb

finish-top: eco-top
	$(MAKE) $(TOP_ECO)/6_final.gds

# From the partition's views to the top's GDS and DEF
top-gds: synth-top
	$(MAKE) finish-top

# Core_clk arrivals by group and hold buffers by cause, of a stage of the top
clock-top:
	DB=$(TOP_RESULTS)/$(STAGE).odb MACRO_VIEWS="$(TOP_VIEWS)" $(LAYOUT_SHELL) flow/scripts/clock_report_top.tcl

# Clock and data nets of the top at the clock-tree stage, global route,
# routing and ECO, side by side. The data nets are picked on the routed ECO
# database, which is read first.
NET_TABLE_DIR = build/net_table
NET_TABLE ?= $(NET_TABLE_DIR)/top_clock_nets.rst
RUN ?= $(shell git rev-parse --short HEAD)
net-table-top:
	rm -rf $(NET_TABLE_DIR) && mkdir -p $(NET_TABLE_DIR)
	for stage in "eco extraction $(TOP_ECO)/5_2_route" "route extraction $(TOP_RESULTS)/5_2_route" \
		"grt global_routing $(TOP_RESULTS)/5_1_grt" "cts placement $(TOP_RESULTS)/4_cts"; do \
		set -- $$stage; \
		PARASITICS=$$2 DB=$$3.odb OUT=$(NET_TABLE_DIR)/$$1.csv DATA_NETS=$(NET_TABLE_DIR)/data_nets.txt \
		MACRO_VIEWS="$(TOP_VIEWS)" $(LAYOUT_SHELL) flow/scripts/net_table_top.tcl > $(NET_TABLE_DIR)/$$1.log 2>&1 \
		|| { tail -5 $(NET_TABLE_DIR)/$$1.log; exit 1; }; \
	done
	NET_TABLE_DIR=$(NET_TABLE_DIR) TABLE=$(NET_TABLE) RUN=$(RUN) $(LAYOUT_SHELL) flow/scripts/net_table_merge.tcl

# Floorplan and scan check, and hold buffers by cause, of a level's stage
STAGE ?= 3_place
check-phy:
	LEVEL=fra_phy DB=$(PHY_RESULTS)/$(STAGE).odb CONFIG=flow/fra_phy/config.mk $(LAYOUT_SHELL) checks/placement.tcl

check-top:
	LEVEL=fra_top DB=$(TOP_RESULTS)/$(STAGE).odb CONFIG=flow/fra_top/config.mk $(LAYOUT_SHELL) checks/placement.tcl

hold-phy:
	LEVEL=fra_phy DB=$(PHY_RESULTS)/$(STAGE).odb $(LAYOUT_SHELL) flow/scripts/hold_report.tcl

hold-top:
	LEVEL=fra_top DB=$(TOP_RESULTS)/$(STAGE).odb $(LAYOUT_SHELL) flow/scripts/hold_report.tcl

# The hand-off views of both levels, of which the partition's LEF and
# Liberty are read by the top's flow and sign-off, and the hold-buffer
# report by cause
include views.mk
include hold.mk

# CI
# The partition through global placement, its constraints in every mode,
# the floorplan and scan check, and the equivalence of the placed netlist.
CI_WORK = $(FRA_ROOT)/build/flow/ci
CI_RESULTS = $(CI_WORK)/results/asap7/fra_phy/base
CI_FLOW = $(FLOW) DESIGN_CONFIG=$(FRA_ROOT)/flow/fra_phy/config.mk WORK_HOME=$(CI_WORK) \
	-o $(CI_RESULTS)/1_2_yosys.v -o $(CI_RESULTS)/1_2_yosys.sdc
EQ_DIR = $(realpath build)/flow/ci/equivalence
EQ_DB = $(CI_RESULTS)/3_3_place_gp.odb

ci-flow: synth-phy
	rm -rf $(CI_WORK) && mkdir -p $(CI_RESULTS)
	cp $(PHY_SYNTH_DIR)/fra_phy.v $(CI_RESULTS)/1_2_yosys.v
	cp constraints/fra_phy.sdc $(CI_RESULTS)/1_2_yosys.sdc
	$(CI_FLOW) $(EQ_DB) > $(CI_WORK)/flow.log 2>&1 || (tail -30 $(CI_WORK)/flow.log; exit 1)
	for sdc in constraints/fra_phy*.sdc; do \
		DB=$(EQ_DB) SDC=$$sdc $(LAYOUT_SHELL) checks/constraints.tcl > $(CI_WORK)/constraints.log 2>&1 \
			|| { grep FAIL $(CI_WORK)/constraints.log | head -20; exit 1; }; \
		tail -1 $(CI_WORK)/constraints.log; \
	done
	LEVEL=fra_phy DB=$(EQ_DB) CONFIG=flow/fra_phy/config.mk $(LAYOUT_SHELL) checks/placement.tcl \
		> $(CI_WORK)/placement.log 2>&1 || { grep FAIL $(CI_WORK)/placement.log | head -20; exit 1; }
	tail -1 $(CI_WORK)/placement.log
	$(MAKE) ci-check-cases

# The placement and constraints checks must fail on each bad case.
ci-check-cases:
	if DB=$(EQ_DB) SDC=tests/cases/constraints_check_bad.sdc $(LAYOUT_SHELL) checks/constraints.tcl \
		> $(CI_WORK)/case.log 2>&1; then \
		echo "tests/cases/constraints_check_bad.sdc passed the check"; exit 1; \
	fi
	grep FAIL $(CI_WORK)/case.log
	for case in tests/cases/placement_check_*.tcl; do \
		if LEVEL=fra_phy DB=$(EQ_DB) CONFIG=flow/fra_phy/config.mk EDIT=$$case \
			$(LAYOUT_SHELL) checks/placement.tcl > $(CI_WORK)/case.log 2>&1; then \
			echo "$$case passed the check"; exit 1; \
		fi; \
		echo "$$case: $$(grep -c FAIL $(CI_WORK)/case.log) failures found"; \
	done

# OWN CHECKS
# The checks that the sign-off command does not make, each on the final
# views of both levels (tools/checks.mk). Every check runs, and the list of
# those that failed closes the run.
include tools/checks.mk

.PHONY: own-checks
own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# SUPPLY BUMPS
# The bump pattern follows the top's die. make bumps writes it into the
# top's sign-off configuration, and make signoff checks it there.
BUMPS_DIR = build/bumps
.PHONY: bumps bumps-check
bumps bumps-check:
	mkdir -p $(BUMPS_DIR)
	DB=$(TOP_RESULTS)/2_floorplan.odb $(LAYOUT_SHELL) flow/scripts/bumps_top.tcl > $(BUMPS_DIR)/bumps.txt
	python3 flow/scripts/update_bumps.py $(if $(filter bumps,$@),write,check) $(BUMPS_DIR)/bumps.txt signoff/fra_top.toml

# SIGN-OFF
# Both levels from their sources to GDS, the partition first, the hand-off
# views, then the sign-off command on each level, the project's own checks
# and the hold-buffer report by cause. Each step after the layouts runs, and
# the run fails at the end if any of them failed. SIGNOFF_ARGS passes
# options such as --record to the sign-off command.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) bench-sources
	$(MAKE) phy-gds
	$(MAKE) top-gds
	failed=""; \
	$(MAKE) bumps-check || failed="$$failed bumps"; \
	$(MAKE) views-top || failed="$$failed views"; \
	$(MAKE) signoff-phy || failed="$$failed fra_phy"; \
	$(MAKE) signoff-top || failed="$$failed fra_top"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) hold-report || failed="$$failed hold-report"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# The sign-off command runs from targets of its own, because make -n
# carries out a recipe line that calls make and would start it there.
signoff-phy:
	signoff run signoff/fra_phy.toml $(SIGNOFF_ARGS)

signoff-top:
	signoff run signoff/fra_top.toml $(SIGNOFF_ARGS)

# RELEASE
# The release bars on each level, after a recorded sign-off in the same
# build: the partition first, then the top, which reads the partition's GDS
# verdict and power from the partition's recorded run. Each has its own
# output folder, and the step stops at the first that fails.
RELEASE_DIR = build/release
RELEASE_ARGS ?=
release:
	signoff run signoff/fra_phy.toml --release --out $(RELEASE_DIR)/fra_phy $(RELEASE_ARGS)
	signoff run signoff/fra_top.toml --release --out $(RELEASE_DIR)/fra_top $(RELEASE_ARGS)

clean-flow:
	rm -rf build/flow build/views
