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
RPF_PHY_SYNTH = $(RPF_DIR)/synth/fra_phy/fra_phy.v
RPF_TOP_SYNTH = $(RPF_DIR)/synth/fra_top/fra_top.v

.PHONY: rpf-synth
rpf-synth: rpf-sources
	$(MAKE) $(RPF_PHY_SYNTH) PHY_SYNTH_DIR=$(dir $(RPF_PHY_SYNTH)) PHY_SOURCES="$(addprefix $(RPF_SRC)/,$(PHY_SOURCES))"
	$(MAKE) $(RPF_TOP_SYNTH) TOP_SYNTH_DIR=$(dir $(RPF_TOP_SYNTH)) TOP_SOURCES="$(addprefix $(RPF_SRC)/,$(TOP_SOURCES))"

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

$(RPF_PHY_RESULTS)/5_2_route.odb: $(RPF_PHY_START) flow/scripts/rpf_eco.tcl flow/scripts/rpf_patch_phy.tcl
	mkdir -p $(@D)
	cp $(dir $(RPF_PHY_START))5_1_grt.sdc $(@D)/5_1_grt.sdc
	RPF_START=$(RPF_PHY_START) RPF_PATCH=$(FRA_ROOT)/flow/scripts/rpf_patch_phy.tcl RPF_CELL_LIMIT=60 \
		$(RPF_PHY_FLOW) RUN_SCRIPT=$(FRA_ROOT)/flow/scripts/rpf_eco.tcl RUN_LOG_NAME_STEM=5_2_rpf run > /dev/null
	grep "^eco:" $(RPF_PHY_WORK)/logs/asap7/fra_phy/rpf/5_2_rpf.log
	test -s $@ || { grep -A3 "^Error\|ERROR" $(RPF_PHY_WORK)/logs/asap7/fra_phy/rpf/5_2_rpf.log | head; exit 1; }

$(RPF_PHY_RESULTS)/6_final.gds: $(RPF_PHY_RESULTS)/5_2_route.odb
	$(RPF_PHY_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

.PHONY: rpf-eco-phy
rpf-eco-phy: $(RPF_PHY_RESULTS)/6_final.gds
