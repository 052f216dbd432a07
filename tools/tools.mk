# TOOLS
SYNTHESIS = gatesyn
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT_SHELL = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) FRA_CTS_LIMITS="-max_skew 40"

# The top's ECO on its routed database uses the router's own routed repair
# and tree evening-out, so it lives here.
TOP_ECO_SCRIPT = $(FRA_ROOT)/tools/eco_top.tcl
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

$(TOP_SYNTH_DIR)/fra_top.v: $(TOP_SOURCES) $(wildcard constraints/fra_top*.sdc) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=fra_top SYNTH_OUT=$(@D) SYNTH_DEPTH="" \
	SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_BLACKBOXES="fra_phy fakeregfile_64x64" \
	SYNTH_MACRO_LIBS="$(TOP_BOX_LIBS) $(MACRO_LIBS)" \
	SYNTH_SDC=constraints/fra_top_func.sdc SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	tools/cell_counts.sh $(@D)/cells.txt | tee $(@D)/summary.txt

# EQUIVALENCE
# The netlist of the flow's last step against the RTL, with scan held off
# and the scan outputs taken off both sides. The checker refuses paths
# through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level down.
CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
comma = ,
empty =
space = $(empty) $(empty)
EQ_CASE = tests/cases/equivalence_swap_gate.tcl
EQ_CASE_DIR = $(EQ_DIR)-case

# The job takes the reference's open values as don't care, so every finding
# that leaves a value open must stand in equivalence_phy_open.txt.
equivalence-phy:
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	DB=$(EQ_DB) NETLIST=$(EQ_DIR)/in/placed.v $(LAYOUT_SHELL) flow/scripts/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	tools/remove_port.py $(EQ_DIR)/in/placed.v $(EQ_DIR)/in/net.v fra_phy scan_out
	$(SYNTHESIS) ref --top fra_phy $(addprefix --lib ,$(CELL_LIBS)) -G DEPTH=$(PHY_DEPTH) --remove-port scan_out \
		--findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/in/ref.v $(PHY_SOURCES) > $(EQ_DIR)/reference.log 2>&1
	sed '/^#/d' tools/equivalence_phy_open.txt > $(EQ_DIR)/open_accepted.txt
	if grep -E '^(x|z|undriven|full_case|parallel_case) |^warning .* can pass the end' $(EQ_DIR)/findings.txt \
		| grep -vxE -f $(EQ_DIR)/open_accepted.txt; then \
		echo "values left open beyond tools/equivalence_phy_open.txt"; exit 1; \
	fi
	cp -r $(PHY_SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBRARIES@|$(subst $(space),$(comma) ,$(strip $(CELL_LIBS)))|" -e "s|@THREADS@|$(THREADS)|" \
		tools/equivalence_phy.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > equivalence.log 2>&1; status=$$?; tail -1 equivalence.log; exit $$status

# The same job on a copy of the placed netlist with one gate changed. Only
# exit 1, not equivalent, passes the case: a refused or undecided run does
# not show that the check sees the change.
.PHONY: equivalence-phy-case
equivalence-phy-case:
	rm -rf $(EQ_CASE_DIR) && mkdir -p $(EQ_CASE_DIR)/in
	DB=$(EQ_DB) EDIT=$(EQ_CASE) NETLIST=$(EQ_CASE_DIR)/in/placed.v $(LAYOUT_SHELL) tools/equivalence_edit.tcl \
		> $(EQ_CASE_DIR)/netlist.log 2>&1 || { tail -5 $(EQ_CASE_DIR)/netlist.log; exit 1; }
	grep "^changed" $(EQ_CASE_DIR)/netlist.log
	tools/remove_port.py $(EQ_CASE_DIR)/in/placed.v $(EQ_CASE_DIR)/in/net.v fra_phy scan_out
	cp -r $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/ref.v.boxes $(EQ_DIR)/in/stages $(EQ_CASE_DIR)/in/
	cp $(EQ_DIR)/job.yaml $(EQ_CASE_DIR)/job.yaml
	cd $(EQ_CASE_DIR) && eqcheck --config job.yaml > equivalence.log 2>&1; status=$$?; tail -1 equivalence.log; \
		if [ $$status -ne 1 ]; then echo "$(EQ_CASE) ended with exit $$status, not 1"; exit 1; fi

# FAILING PATHS
# Setup ends that miss at SS in func, by cause and register group, on the
# routed ECO database or another given as DB.
failing-paths-top:
	mkdir -p build/reports
	DB=$(or $(DB),$(TOP_ECO)/5_2_route.odb) MACRO_VIEWS="$(TOP_VIEWS)" OUT=build/reports/failing_paths_top \
		$(LAYOUT_SHELL) tools/failing_paths_top.tcl
