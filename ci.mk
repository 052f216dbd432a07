# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so that one landing shows
# every failure; the last line counts them. A failed step whose row
# ci_STEP stands in signoff/pending is reported as open with that row's
# reason, like sign-off's own pending rows, and does not fail the landing.
CI_OUT = $(CURDIR)/build/ci
CI_STEPS = ci-lock ci-bench-top ci-bench-phy ci-flow ci-equivalence ci-check-cases ci-early-phy ci-early-top

.PHONY: ci $(CI_STEPS)

# The lists are made in the loop's own line, which make -n carries out too
# because it calls make.
ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/passed $(CI_OUT)/failed $(CI_OUT)/open; \
	touch $(CI_OUT)/passed $(CI_OUT)/failed $(CI_OUT)/open; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		row=$$(echo $$step | tr - _); \
		if $(MAKE) --no-print-directory $$step; then echo $$step >> $(CI_OUT)/passed; \
		elif grep -q "^$$row " signoff/pending; then \
			echo "OPEN $$step: $$(grep "^$$row " signoff/pending | sed 's/^[^ ]* *//')"; echo $$step >> $(CI_OUT)/open; \
		else echo "FAILED $$step"; echo $$step >> $(CI_OUT)/failed; fi; \
	done
	@echo "open steps, listed in signoff/pending: $$(tr '\n' ' ' < $(CI_OUT)/open)"
	@echo "failed steps: $$(tr '\n' ' ' < $(CI_OUT)/failed)"
	@echo "$$(wc -l < $(CI_OUT)/passed) passed, $$(cat $(CI_OUT)/failed $(CI_OUT)/open | wc -l) failed"
	@test ! -s $(CI_OUT)/failed

# The locked files, and each level's lock check
ci-lock:
	signoff lock
	signoff run signoff/fra_phy.toml --only lock --out $(CI_OUT)/phy-lock
	signoff run signoff/fra_top.toml --only lock --out $(CI_OUT)/top-lock

# The placed partition's netlist against its RTL, then a copy with one gate
# changed, which the check must find
ci-equivalence:
	$(MAKE) equivalence-phy EQ_DIR=$(EQ_DIR) EQ_DB=$(EQ_DB)
	$(MAKE) equivalence-phy-case EQ_DIR=$(EQ_DIR) EQ_DB=$(EQ_DB)

# Bench, coverage, mutants and the design description of each level, on
# the patched copy of the testbench
ci-bench-top: bench-sources
	signoff run signoff/fra_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-bench

ci-bench-phy: bench-sources
	signoff run signoff/fra_phy.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/phy-bench

# Constraints in every mode and corner, on the placed partition and the
# top's synthesized netlist
ci-early-phy:
	mkdir -p $(CI_OUT)
	DB=$(EQ_DB) DEF=$(CI_OUT)/fra_phy_placed.def $(LAYOUT_SHELL) flow/scripts/write_def.tcl
	signoff run signoff/fra_phy.toml --early $(CI_OUT)/fra_phy_placed.def --out $(CI_OUT)/phy-early

ci-early-top: synth-top
	signoff run signoff/fra_top.toml --early $(TOP_SYNTH_DIR)/fra_top.v --out $(CI_OUT)/top-early
