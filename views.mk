# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode,
# built for each level from its final database. The partition's LEF and
# Liberty are also those that the top's flow and sign-off read. The
# database paths can point at another layout, and VIEWS_DIR elsewhere.
VIEWS_DIR ?= build/views
VIEWS_PHY_DB ?= $(PHY_RESULTS)/6_final.odb
VIEWS_TOP_DB ?= $(TOP_ECO)/6_final.odb
PHY_VIEWS_DIR = $(VIEWS_DIR)/fra_phy
VIEWS_WORK = $(abspath $(VIEWS_DIR))/work
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BANK_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

.PHONY: views views-phy views-top

# The top's views read the partition's.
views: views-phy views-top
.NOTPARALLEL: views

# Level settings: the inputs, LEFs for reading the DEF and the netlist,
# macro timing views by corner, and what the GDS takes in.
views-phy: LEVEL = fra_phy
views-phy: VIEW_DB = $(VIEWS_PHY_DB)
views-phy: VIEW_INPUTS = $(VIEWS_PHY_DB)
views-phy: VIEW_LEFS = $(VIEW_CELL_LEFS)
views-phy: VIEW_MACROS =
views-phy: VIEW_GDS_VARS =
views-phy: VIEW_GDS_CELLS =
views-phy: VIEW_GDS_EMPTY =

views-top: LEVEL = fra_top
views-top: VIEW_DB = $(VIEWS_TOP_DB)
views-top: VIEW_INPUTS = $(VIEWS_TOP_DB) $(PHY_VIEWS_DIR)/fra_phy.lef $(PHY_VIEWS_DIR)/fra_phy.gds \
	$(foreach corner,$(VIEW_CORNERS),$(PHY_VIEWS_DIR)/fra_phy_$(corner).lib)
views-top: VIEW_LEFS = $(VIEW_CELL_LEFS) $(BANK_LEF) $(PHY_VIEWS_DIR)/fra_phy.lef
views-top: VIEW_MACROS = $(foreach corner,$(VIEW_CORNERS),$(corner) {$(PHY_VIEWS_DIR)/fra_phy_$(corner).lib $(MACRO_LIBS)})
views-top: VIEW_GDS_VARS = PARTITION_VIEWS=$(abspath $(PHY_VIEWS_DIR)) ADDITIONAL_GDS=$(abspath $(PHY_VIEWS_DIR))/fra_phy.gds
views-top: VIEW_GDS_CELLS = fra_phy
views-top: VIEW_GDS_EMPTY = fakeregfile.*

VIEW_OUT = $(VIEWS_DIR)/$(LEVEL)
VIEW_RESULTS = $(VIEWS_WORK)/$(LEVEL)/results/asap7/$(LEVEL)/views
VIEW_LOGS = $(VIEWS_WORK)/$(LEVEL)/logs/asap7/$(LEVEL)/views
VIEW_FILES = $(LEVEL).gds $(LEVEL).lef $(LEVEL).v $(LEVEL).spef \
	$(foreach corner,$(VIEW_CORNERS),$(LEVEL)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(LEVEL)_$(mode).sdc)
VIEW_ENV = FRA_ROOT=$(FRA_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(LEVEL) VIEWS=$(VIEW_OUT) \
	$(if $(VIEW_MACROS),MACRO_VIEWS="$(VIEW_MACROS)")
# A step's log, and its tail if it fails
view_step = echo "$(LEVEL) $(1)"; $(2) > $(VIEW_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEW_LOGS)/$(1).log; echo "$(LEVEL) views: $(1) failed"; exit 1; }

views-phy views-top:
	@for input in $(VIEW_INPUTS); do \
		test -s $$input || { echo "$@: missing $$input"; exit 1; }; \
	done
	@rm -rf $(VIEW_OUT) $(VIEWS_WORK)/$(LEVEL)
	@mkdir -p $(VIEW_OUT) $(VIEW_RESULTS) $(VIEW_LOGS)

# Abstract, netlist, and the DEF that extraction and the GDS read
	@$(call view_step,layout,$(VIEW_ENV) DB=$(VIEW_DB) LEF=$(VIEW_OUT)/$(LEVEL).lef NETLIST=$(VIEW_OUT)/$(LEVEL).v \
		DEF=$(VIEW_RESULTS)/6_final.def $(LAYOUT_SHELL) flow/scripts/write_views_layout.tcl)

# Extraction runs in OpenROAD on the DEF, as sign-off's does, so that the
# SPEF is the one that the level was signed off with. The router's own
# extraction gave the partition 11% more capacitance.
	@$(call view_step,spef,$(VIEW_ENV) LEFS="$(VIEW_LEFS)" DEF=$(VIEW_RESULTS)/6_final.def SPEF=$(VIEW_OUT)/$(LEVEL).spef \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/scripts/write_views_spef.tcl)

	@for corner in $(VIEW_CORNERS); do \
		$(call view_step,timing_$$corner,$(VIEW_ENV) CORNER=$$corner DB=$(VIEW_DB) SPEF=$(VIEW_OUT)/$(LEVEL).spef \
			SDC=constraints/$(LEVEL)_func.sdc LIBERTY=$(VIEW_OUT)/$(LEVEL)_$$corner.lib \
			$(LAYOUT_SHELL) flow/scripts/write_views_timing.tcl); \
	done

	@for mode in $(VIEW_MODES); do \
		$(call view_step,sdc_$$mode,$(VIEW_ENV) DB=$(VIEW_DB) SPEF=$(VIEW_OUT)/$(LEVEL).spef SDC=constraints/$(LEVEL)_$$mode.sdc \
			RESOLVED=$(VIEW_OUT)/$(LEVEL)_$$mode.sdc PATHS=$(VIEW_RESULTS)/$$mode.paths \
			$(LAYOUT_SHELL) flow/scripts/write_views_sdc.tcl); \
	done

# The flow's own stream-out, on the DEF above
	@$(call view_step,gds,$(FLOW) DESIGN_CONFIG=$(FRA_ROOT)/flow/$(LEVEL)/config.mk WORK_HOME=$(VIEWS_WORK)/$(LEVEL) \
		FLOW_VARIANT=views $(VIEW_GDS_VARS) do-gds)
	@cp $(VIEW_RESULTS)/6_final.gds $(VIEW_OUT)/$(LEVEL).gds

# CHECKS
	@for file in $(VIEW_FILES); do \
		test -s $(VIEW_OUT)/$$file || { echo "$@: $$file missing or empty"; exit 1; }; \
	done
	@$(call view_step,check_abstract,$(VIEW_ENV) CORNERS="$(VIEW_CORNERS)" TECH_LEF=$(firstword $(VIEW_CELL_LEFS)) \
		$(LAYOUT_SHELL) flow/scripts/check_views_abstract.tcl)
	@for mode in $(VIEW_MODES); do \
		$(call view_step,check_$$mode,$(VIEW_ENV) LEFS="$(VIEW_LEFS)" MODE=$$mode PATHS=$(VIEW_RESULTS)/$$mode.paths \
			$(LAYOUT_SHELL) flow/scripts/check_views_netlist.tcl); \
	done
	@$(call view_step,check_gds,python3 flow/scripts/check_views_gds.py $(VIEW_OUT)/$(LEVEL).gds $(VIEW_OUT)/$(LEVEL).lef \
		$(LEVEL) "$(VIEW_GDS_CELLS)" "$(VIEW_GDS_EMPTY)")
	@grep -h "^PASS" $(VIEW_LOGS)/check_*.log
	@ls -l $(VIEW_OUT)
