# TOOLS
SYNTHESIS = gatesyn
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT_SHELL = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
# One run per level; the partition's FIFO depth is a parameter.
PHY_DEPTH ?= 16
PHY_SYNTH_DIR ?= build/synth/fra_phy
TOP_SYNTH_DIR ?= build/synth/fra_top

$(PHY_SYNTH_DIR)/fra_phy.v: $(PHY_SOURCES) constraints/fra_phy.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=fra_phy SYNTH_OUT=$(@D) SYNTH_DEPTH=$(PHY_DEPTH) \
	SYNTH_SOURCES="$(PHY_SOURCES)" SYNTH_BLACKBOXES="" SYNTH_MACRO_LIBS="" \
	SYNTH_SDC=constraints/fra_phy.sdc SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	tools/cell_counts.sh $(@D)/cells.txt | tee $(@D)/summary.txt

$(TOP_SYNTH_DIR)/fra_top.v: $(TOP_SOURCES) constraints/fra_top.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=fra_top SYNTH_OUT=$(@D) SYNTH_DEPTH="" \
	SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_BLACKBOXES="fra_phy fakeregfile_64x64" \
	SYNTH_MACRO_LIBS="$(TOP_BOX_LIBS) $(MACRO_LIBS)" \
	SYNTH_SDC=constraints/fra_top.sdc SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	tools/cell_counts.sh $(@D)/cells.txt | tee $(@D)/summary.txt
