# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so that one landing shows
# every failure; the last line counts them.
CI_OUT = $(CURDIR)/build/ci
CI_STEPS = ci-lock ci-bench-top ci-bench-phy ci-flow ci-check-cases ci-early-phy ci-early-top

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/passed $(CI_OUT)/failed; touch $(CI_OUT)/passed $(CI_OUT)/failed
	@for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then echo $$step >> $(CI_OUT)/passed; \
		else echo "FAILED $$step"; echo $$step >> $(CI_OUT)/failed; fi; \
	done
	@echo "failed steps: $$(tr '\n' ' ' < $(CI_OUT)/failed)"
	@echo "$$(wc -l < $(CI_OUT)/passed) passed, $$(wc -l < $(CI_OUT)/failed) failed"
	@test ! -s $(CI_OUT)/failed

ci-lock:
	signoff lock

# Bench, mutants and the design description of each level
ci-bench-top:
	signoff run signoff/fra_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-bench

ci-bench-phy:
	signoff run signoff/fra_phy.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/phy-bench

# Constraints in every mode and corner, on the placed partition and the
# top's synthesized netlist
ci-early-phy:
	mkdir -p $(CI_OUT)
	DB=$(EQ_DB) DEF=$(CI_OUT)/fra_phy_placed.def $(LAYOUT_SHELL) flow/scripts/write_def.tcl
	signoff run signoff/fra_phy.toml --early $(CI_OUT)/fra_phy_placed.def --out $(CI_OUT)/phy-early

ci-early-top: synth-top
	signoff run signoff/fra_top.toml --early $(TOP_SYNTH_DIR)/fra_top.v --out $(CI_OUT)/top-early
