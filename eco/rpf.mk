# RELEASE 1.2
# The remote PHY fault field and the revision register are a change to the
# signed-off 1.1 design. Its RTL and bench edits are patches applied to a
# copy of rtl/ and tb/ under RPF_SRC, which the 1.2 sign-off configurations
# read. Files are copied through a scratch folder and replaced only where
# their content differs, so later steps see a change only when there is one.
RPF_DIR = build/rpf
RPF_SRC = $(RPF_DIR)/src
RPF_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: rpf-sources
rpf-sources: $(RPF_SRC)/sources.sha

$(RPF_SRC)/sources.sha: $(wildcard rtl/*/*.sv tb/*.sv) $(RPF_PATCHES)
	rm -rf $(RPF_DIR)/src.new && mkdir -p $(RPF_DIR)/src.new $(RPF_SRC)
	cp -r rtl tb $(RPF_DIR)/src.new/
	for patch in $(RPF_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(RPF_DIR)/src.new < $$patch || exit 1; \
	done
	rsync -rc --delete $(RPF_DIR)/src.new/rtl $(RPF_DIR)/src.new/tb $(RPF_SRC)/
	rm -rf $(RPF_DIR)/src.new
	cat $$(find $(RPF_SRC)/rtl $(RPF_SRC)/tb -type f | sort) | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(addprefix $(RPF_SRC)/,$(sort $(wildcard rtl/*/*.sv tb/*.sv))): $(RPF_SRC)/sources.sha ;

# REFERENCE SYNTHESIS
# The patched RTL synthesized as 1.1 was, the reference that the ECO
# netlists are proved against. The ECO takes none of its cells.
# The folders are given without a trailing slash, because make matches the
# target against the rule's name as written.
RPF_PHY_SYNTH_DIR = $(RPF_DIR)/synth/fra_phy
RPF_TOP_SYNTH_DIR = $(RPF_DIR)/synth/fra_top
RPF_PHY_SYNTH = $(RPF_PHY_SYNTH_DIR)/fra_phy.v
RPF_TOP_SYNTH = $(RPF_TOP_SYNTH_DIR)/fra_top.v

.PHONY: rpf-synth
rpf-synth: rpf-sources
	$(MAKE) $(RPF_PHY_SYNTH) PHY_SYNTH_DIR=$(RPF_PHY_SYNTH_DIR) PHY_SOURCES="$(addprefix $(RPF_SRC)/,$(PHY_SOURCES))"
	$(MAKE) $(RPF_TOP_SYNTH) TOP_SYNTH_DIR=$(RPF_TOP_SYNTH_DIR) TOP_SOURCES="$(addprefix $(RPF_SRC)/,$(TOP_SOURCES))"

# ECO
# Each level's patch runs on its 1.1 routed database, before the filler
# cells, in a flow variant of its own under RPF_DIR. The 1.1 results stay
# as they are. The stage names its database only when its checks pass,
# which the rule then requires.
RPF_PHY_WORK = $(FRA_ROOT)/$(RPF_DIR)/eco/fra_phy
RPF_PHY_RESULTS = $(RPF_PHY_WORK)/results/asap7/fra_phy/rpf
RPF_PHY_START ?= $(PHY_RESULTS)/5_3_eco.odb
RPF_PHY_FLOW = $(FLOW) DESIGN_CONFIG=$(FRA_ROOT)/flow/fra_phy/config.mk WORK_HOME=$(RPF_PHY_WORK) \
	FLOW_VARIANT=rpf PRE_FILLCELL_TCL=

$(RPF_PHY_RESULTS)/5_2_route.odb: $(RPF_PHY_START) eco/rpf_eco.tcl eco/rpf_patch_phy.tcl
	mkdir -p $(@D)
	cp $(dir $(RPF_PHY_START))5_1_grt.sdc $(@D)/5_1_grt.sdc
	RPF_START=$(RPF_PHY_START) RPF_PATCH=$(FRA_ROOT)/eco/rpf_patch_phy.tcl RPF_CELL_LIMIT=60 \
		$(RPF_PHY_FLOW) RUN_SCRIPT=$(FRA_ROOT)/eco/rpf_eco.tcl RUN_LOG_NAME_STEM=5_2_rpf run > /dev/null
	grep "^eco:" $(RPF_PHY_WORK)/logs/asap7/fra_phy/rpf/5_2_rpf.log
	test -s $@ || { grep -A3 "^Error\|ERROR" $(RPF_PHY_WORK)/logs/asap7/fra_phy/rpf/5_2_rpf.log | head; exit 1; }

$(RPF_PHY_RESULTS)/6_final.gds: $(RPF_PHY_RESULTS)/5_2_route.odb
	$(RPF_PHY_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

.PHONY: rpf-eco-phy
rpf-eco-phy: $(RPF_PHY_RESULTS)/6_final.gds

# PARTITION VIEWS
# The ECO partition's views go to a folder of their own, which the top's
# ECO and its 1.2 sign-off read. The 1.1 views and the top's 1.1 flow never
# see them.
RPF_VIEWS_DIR = $(RPF_DIR)/views
RPF_PHY_VIEWS = $(RPF_VIEWS_DIR)/fra_phy

.PHONY: rpf-views-phy rpf-views-top rpf-views
rpf-views-phy: $(RPF_PHY_RESULTS)/6_final.gds
	$(MAKE) views-phy VIEWS_DIR=$(RPF_VIEWS_DIR) VIEWS_PHY_DB=$(RPF_PHY_RESULTS)/6_final.odb

$(RPF_PHY_VIEWS)/fra_phy_slow.lib: $(RPF_PHY_RESULTS)/6_final.gds
	$(MAKE) rpf-views-phy

# TOP
RPF_TOP_WORK = $(FRA_ROOT)/$(RPF_DIR)/eco/fra_top
RPF_TOP_RESULTS = $(RPF_TOP_WORK)/results/asap7/fra_top/rpf
RPF_TOP_START ?= $(TOP_ECO)/5_2_route.odb
RPF_TOP_FLOW = $(FLOW) DESIGN_CONFIG=$(FRA_ROOT)/flow/fra_top/config.mk WORK_HOME=$(RPF_TOP_WORK) \
	FLOW_VARIANT=rpf PARTITION_VIEWS=$(FRA_ROOT)/$(RPF_PHY_VIEWS) ADDITIONAL_GDS=$(RPF_PHY_RESULTS)/6_final.gds

$(RPF_TOP_RESULTS)/5_2_route.odb: $(RPF_TOP_START) $(RPF_PHY_VIEWS)/fra_phy_slow.lib eco/rpf_eco.tcl \
		eco/rpf_patch_top.tcl
	mkdir -p $(@D)
	cp $(dir $(RPF_TOP_START))5_1_grt.sdc $(@D)/5_1_grt.sdc
	RPF_START=$(RPF_TOP_START) RPF_PATCH=$(FRA_ROOT)/eco/rpf_patch_top.tcl RPF_CELL_LIMIT=100 \
		$(RPF_TOP_FLOW) RUN_SCRIPT=$(FRA_ROOT)/eco/rpf_eco.tcl RUN_LOG_NAME_STEM=5_2_rpf run > /dev/null
	grep "^eco:" $(RPF_TOP_WORK)/logs/asap7/fra_top/rpf/5_2_rpf.log
	test -s $@ || { grep -A3 "^Error\|ERROR" $(RPF_TOP_WORK)/logs/asap7/fra_top/rpf/5_2_rpf.log | head; exit 1; }

$(RPF_TOP_RESULTS)/6_final.gds: $(RPF_TOP_RESULTS)/5_2_route.odb $(RPF_PHY_RESULTS)/6_final.gds
	$(RPF_TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

.PHONY: rpf-eco-top
rpf-eco-top: $(RPF_TOP_RESULTS)/6_final.gds

rpf-views-top: $(RPF_TOP_RESULTS)/6_final.gds
	$(MAKE) views-top VIEWS_DIR=$(RPF_VIEWS_DIR) VIEWS_TOP_DB=$(RPF_TOP_RESULTS)/6_final.odb

# The 1.2 hand-off views of both levels, beside the 1.1 views
rpf-views: rpf-views-phy rpf-views-top
.NOTPARALLEL: rpf-views

# START CHECK
# The ECO starts from the 1.1 layouts of this build, which must be those
# of the 1.1 release run. Their final DEFs are compared with its
# checksums, leaving out the comment line that names the router's build.
RPF_START_SUMS = eco/release_1_1.sha256

.PHONY: rpf-start-check
rpf-start-check:
	status=0; \
	while read sum def; do \
		test -s $$def || { echo "FAIL: $$def is missing"; status=1; continue; }; \
		found=$$(grep -v '^#' $$def | sha256sum | cut -d ' ' -f 1); \
		if [ "$$found" = "$$sum" ]; then echo "PASS: $$def equals the 1.1 release's"; \
		else echo "FAIL: $$def differs from the 1.1 release's"; status=1; fi; \
	done < $(RPF_START_SUMS); \
	exit $$status

# SIGN-OFF
# Release 1.1 from the sources, its layouts checked against the 1.1
# release, the ECO and the 1.2 sign-off of each level, the partition
# first, the own checks on the ECO layouts, their hold-buffer report and
# the slack of the paths through the new cells.
# Each 1.2 step runs, and the run fails at the end if any of them failed.
RPF_SIGNOFF_OUT = $(FRA_ROOT)/build/signoff
RPF_OWN_VARS = OWN_DIR=$(FRA_ROOT)/build/own_rpf \
	PHY_FINAL_NETLIST=$(RPF_SIGNOFF_OUT)/fra_phy_rpf/layout/final.v \
	TOP_FINAL_NETLIST=$(RPF_SIGNOFF_OUT)/fra_top_rpf/layout/final.v \
	PHY_PARASITICS=$(RPF_SIGNOFF_OUT)/fra_phy_rpf/parasitics \
	TOP_PARASITICS=$(RPF_SIGNOFF_OUT)/fra_top_rpf/parasitics \
	PHY_LAYOUT=$(RPF_PHY_RESULTS)/6_final.odb TOP_LAYOUT=$(RPF_TOP_RESULTS)/6_final.odb \
	PHY_REPORT=$(RPF_SIGNOFF_OUT)/fra_phy_rpf/report.json TOP_REPORT=$(RPF_SIGNOFF_OUT)/fra_top_rpf/report.json \
	TOP_ABSTRACT=$(FRA_ROOT)/$(RPF_VIEWS_DIR)/fra_top/fra_top.lef TOP_FINAL_DEF=$(RPF_TOP_RESULTS)/6_final.def \
	PHY_ABSTRACT=$(RPF_PHY_VIEWS)
RPF_HOLD_VARS = HOLD_DIR=$(FRA_ROOT)/build/hold_rpf HOLD_RECORD=runs/hold_buffers_1_2.rst \
	HOLD_PHY_DB=$(RPF_PHY_RESULTS)/6_final.odb HOLD_TOP_DB=$(RPF_TOP_RESULTS)/6_final.odb \
	HOLD_PHY_VIEWS=$(FRA_ROOT)/$(RPF_PHY_VIEWS) \
	HOLD_PHY_PARASITICS=$(RPF_SIGNOFF_OUT)/fra_phy_rpf/parasitics HOLD_TOP_PARASITICS=$(RPF_SIGNOFF_OUT)/fra_top_rpf/parasitics

.PHONY: signoff release rpf-own-checks rpf-hold-report
signoff:
	$(MAKE) phy-gds
	$(MAKE) top-gds
	$(MAKE) rpf-start-check
	$(MAKE) rpf-synth
	$(MAKE) rpf-views-phy
	failed=""; \
	$(MAKE) bumps-check || failed="$$failed bumps"; \
	signoff run signoff/fra_phy_rpf.toml $(SIGNOFF_ARGS) || failed="$$failed fra_phy_rpf"; \
	$(MAKE) rpf-views-top || failed="$$failed views"; \
	signoff run signoff/fra_top_rpf.toml $(SIGNOFF_ARGS) || failed="$$failed fra_top_rpf"; \
	$(MAKE) rpf-own-checks || failed="$$failed own-checks"; \
	$(MAKE) rpf-hold-report || failed="$$failed hold-report"; \
	$(MAKE) rpf-paths || failed="$$failed paths"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

rpf-own-checks:
	$(MAKE) own-checks $(RPF_OWN_VARS)

rpf-hold-report:
	$(MAKE) hold-report $(RPF_HOLD_VARS)

# RELEASE
release:
	signoff run signoff/fra_phy_rpf.toml --release --out $(RELEASE_DIR)/fra_phy_rpf $(RELEASE_ARGS)
	signoff run signoff/fra_top_rpf.toml --release --out $(RELEASE_DIR)/fra_top_rpf $(RELEASE_ARGS)

# The own checks' bad cases, on the ECO layouts
.PHONY: rpf-own-check-cases
rpf-own-check-cases:
	$(MAKE) own-check-cases $(RPF_OWN_VARS)

# PATHS THROUGH THE ECO
# Setup and hold of the paths that start at, end at or pass through a cell
# of the 1.2 netlist that the 1.1 netlist lacks, for each level at each
# corner in each mode. The partition is timed alone, the top over the
# partition's 1.2 Liberty. The inputs default to the sign-off outputs.
RPF_PATHS = $(RPF_DIR)/paths.txt
RPF_PATHS_DIR = $(RPF_DIR)/paths
RPF_PATHS_PHY_NETLIST ?= $(RPF_SIGNOFF_OUT)/fra_phy_rpf/layout/final.v
RPF_PATHS_TOP_NETLIST ?= $(RPF_SIGNOFF_OUT)/fra_top_rpf/layout/final.v
RPF_PATHS_PHY_PARASITICS ?= $(RPF_SIGNOFF_OUT)/fra_phy_rpf/parasitics
RPF_PATHS_TOP_PARASITICS ?= $(RPF_SIGNOFF_OUT)/fra_top_rpf/parasitics
RPF_PATHS_PHY_BEFORE ?= $(PHY_RESULTS)/6_final.v
RPF_PATHS_TOP_BEFORE ?= $(TOP_ECO)/6_final.v
RPF_PATHS_PHY_VIEWS ?= $(FRA_ROOT)/$(RPF_PHY_VIEWS)
RPF_PATHS_TOP_VIEWS = $(foreach corner,slow typical fast,$(corner) {$(RPF_PATHS_PHY_VIEWS)/fra_phy_$(corner).lib $(MACRO_LIBS)})

.PHONY: rpf-paths
rpf-paths:
	rm -rf $(RPF_PATHS_DIR) && mkdir -p $(RPF_PATHS_DIR)
	status=0; \
	for level in fra_phy fra_top; do \
		if [ $$level = fra_top ]; then \
			netlist=$(RPF_PATHS_TOP_NETLIST); before=$(RPF_PATHS_TOP_BEFORE); \
			parasitics=$(RPF_PATHS_TOP_PARASITICS); views="$(RPF_PATHS_TOP_VIEWS)"; \
		else \
			netlist=$(RPF_PATHS_PHY_NETLIST); before=$(RPF_PATHS_PHY_BEFORE); \
			parasitics=$(RPF_PATHS_PHY_PARASITICS); views=""; \
		fi; \
		for entry in $(OWN_CORNERS); do \
			name=$${entry%%:*}; \
			for mode in $(OWN_MODES); do \
				out=$(RPF_PATHS_DIR)/$${level}_$${name}_$$mode; \
				LEVEL=$$level CORNER=$${entry##*:} CORNER_NAME=$$name MODE=$$mode NETLIST=$$netlist \
				BEFORE_NETLIST=$$before SPEF=$$parasitics/$$name.spef MACRO_VIEWS="$$views" \
				PHY_LEF=$(RPF_PATHS_PHY_VIEWS)/fra_phy.lef ROW=$$out.row \
				$(LAYOUT_SHELL) eco/rpf_paths.tcl > $$out.log 2>&1; \
				if [ $$? -eq 0 ] && [ -s $$out.row ]; then \
					cat $$out.row >> $(RPF_PATHS_DIR)/rows.txt; \
				else \
					status=1; \
					echo "FAIL: $$level at $$name in $$mode, see $$out.log"; \
					grep "^FAIL" $$out.log || tail -3 $$out.log; \
				fi; \
			done; \
		done; \
	done; \
	{ \
		printf "%-8s %-6s %-6s %8s %-40s %9s %8s %-40s %9s\n" level corner mode "setup ps" "worst setup endpoint" \
			endpoints "hold ps" "worst hold endpoint" endpoints; \
		cat $(RPF_PATHS_DIR)/rows.txt 2>/dev/null; \
	} > $(RPF_PATHS); \
	cat $(RPF_PATHS); \
	exit $$status

# Pictures of both ECO layouts for the README and the release record
.PHONY: rpf-pictures
rpf-pictures:
	$(MAKE) picture-top PICTURE_DIR=$(RPF_DIR)/pictures PICTURE_TOP_DEF=$(RPF_TOP_RESULTS)/6_final.def \
		PICTURE_TOP_LEFS="$(PICTURE_CELL_LEFS) $(PICTURE_LEF_DIR)/fakeregfile_64x64.lef $(abspath $(RPF_PHY_VIEWS))/fra_phy.lef"
	$(MAKE) picture-phy PICTURE_DIR=$(RPF_DIR)/pictures PICTURE_PHY_DEF=$(RPF_PHY_RESULTS)/6_final.def
	cp $(RPF_DIR)/pictures/fra_top_final.png runs/fra_top_1_2.png
	cp $(RPF_DIR)/pictures/fra_phy_final.png runs/fra_phy_1_2.png
