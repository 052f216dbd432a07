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
