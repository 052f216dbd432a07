# LAYOUT PICTURES
# Small pictures of each level's final DEF for the README and the runs record
.PHONY: picture-top picture-phy

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
PICTURE_CELL_LEFS ?= $(addprefix $(PICTURE_LEF_DIR)/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
PICTURE_DIR ?= runs

PICTURE_TOP_DEF ?= $(TOP_ECO)/6_final.def
PICTURE_TOP_LEFS ?= $(PICTURE_CELL_LEFS) $(PICTURE_LEF_DIR)/fakeregfile_64x64.lef $(abspath $(PHY_ABSTRACT))/fra_phy.lef
PICTURE_PHY_DEF ?= $(PHY_RESULTS)/6_final.def
PICTURE_PHY_LEFS ?= $(PICTURE_CELL_LEFS)

# DEF, LEFs, image, width in pixels
define draw_picture
	@test -f $(1) || { echo "picture: no DEF at $(1)"; exit 1; }
	rm -f $(3)
	$(PICTURE_PYTHON) flow/scripts/picture_layout.py --def $(1) $(addprefix --lef ,$(2)) --width $(4) --out $(3)
	@test -s $(3) || { echo "picture: $(3) was not written"; exit 1; }
endef

picture-top:
	$(call draw_picture,$(PICTURE_TOP_DEF),$(PICTURE_TOP_LEFS),$(PICTURE_DIR)/fra_top_final.png,900)

picture-phy:
	$(call draw_picture,$(PICTURE_PHY_DEF),$(PICTURE_PHY_LEFS),$(PICTURE_DIR)/fra_phy_final.png,420)

# Static drop of both rails from the top's sign-off run, with its bumps
IR_MAP_DIR ?= $(SIGNOFF_OUT)/fra_top/ir
IR_MAP_DEF ?= $(SIGNOFF_OUT)/fra_top/layout/final.def
.PHONY: ir-map
ir-map:
	@test -s $(IR_MAP_DIR)/VSS.voltage.csv || { echo "ir-map: no voltages in $(IR_MAP_DIR)"; exit 1; }
	python3 flow/scripts/ir_map.py $(IR_MAP_DIR) signoff/fra_top.toml $(PICTURE_DIR)/ir_map_top.png --def $(IR_MAP_DEF)
