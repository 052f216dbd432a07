export FRA_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

PHY_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/phy/*.sv))
TOP_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/phy/fra_phy.sv
TOP_BOX_LIBS = $(wildcard $(PHY_ABSTRACT)/fra_phy_slow.lib)

include tools/tools.mk

.PHONY: synth-phy synth-top place-phy abstract-phy place-top ci-flow ci-check clean-flow

# SYNTHESIS
synth-phy: $(PHY_SYNTH_DIR)/fra_phy.v
synth-top: $(TOP_SYNTH_DIR)/fra_top.v

# LAYOUT
# The flow starts from the synthesized netlist, so its own synthesis step is
# skipped by giving it the netlist and constraints under its own names.
PHY_ABSTRACT = build/flow/fra_phy/abstract
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile $(FLOW_TOOL_VARS)
PHY_WORK = $(FRA_ROOT)/build/flow/fra_phy
PHY_RESULTS = $(PHY_WORK)/results/asap7/fra_phy/base
PHY_FLOW = $(FLOW) DESIGN_CONFIG=$(FRA_ROOT)/flow/fra_phy/config.mk WORK_HOME=$(PHY_WORK) \
	-o $(PHY_RESULTS)/1_2_yosys.v -o $(PHY_RESULTS)/1_2_yosys.sdc

$(PHY_RESULTS)/1_2_yosys.v: $(PHY_SYNTH_DIR)/fra_phy.v constraints/fra_phy.sdc
	mkdir -p $(@D)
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

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH_DIR)/fra_top.v constraints/fra_top.sdc
	mkdir -p $(@D)
	cp $(TOP_SYNTH_DIR)/fra_top.v $@
	cp constraints/fra_top.sdc $(@D)/1_2_yosys.sdc

place-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) place
	LEVEL=fra_top RESULTS=$(TOP_RESULTS) MACRO_VIEWS="$(TOP_VIEWS)" $(LAYOUT_SHELL) flow/scripts/placement_report.tcl \
		| tee $(TOP_WORK)/placement_report.txt

# The partition's views for the top, from its placed database
abstract-phy:
	for corner in slow fast; do \
		CORNER=$$corner STAGE=3_place RESULTS=$(PHY_RESULTS) ABSTRACT_DIR=$(PHY_ABSTRACT) \
		$(LAYOUT_SHELL) flow/scripts/write_abstract.tcl > $(PHY_WORK)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	ls $(PHY_ABSTRACT)

clean-flow:
	rm -rf build/flow
