# MODEL CHECKING
MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16

# Runs are named RUN or RUN.VARIANT, where VARIANT is a broken-variant constant set true.
MODEL_RUNS := block_order_switch block_order_reset demand_pipeline
MODEL_VARIANTS := \
  block_order_switch.RELEASE_AT_STEP \
  block_order_switch.TOP_TABLE_REGISTER \
  block_order_reset.CLEAR_AT_ASSERT \
  block_order_reset.PHY_RESET_NO_WAIT \
  block_order_reset.TWO_PHASE \
  block_order_reset.RESTART_NO_DRAIN \
  demand_pipeline.RELEASE_AT_STEP \
  demand_pipeline.NO_RESERVATION \
  demand_pipeline.MASK_AFTER_STEP

model_source_block_order_switch := block_order
model_source_block_order_reset := block_order
model_source_demand_pipeline := demand_pipeline

model_edits_block_order_switch := -e 's/^  PHY_RESET: true;/  PHY_RESET: false;/'
model_edits_block_order_reset := -e 's/^  TABLE_SWITCH: true;/  TABLE_SWITCH: false;/' -e 's/^  ONE: 2;/  ONE: 1;/'
model_edits_demand_pipeline :=

model_run = $(basename $*)
model_variant = $(subst .,,$(suffix $*))

.PHONY: model model-broken model-always

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

model-broken: $(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.log)

# A correct run must pass and a broken variant must give a counterexample.
$(MODEL_BUILD)/%.log: $(MODEL_SOURCE)/block_order.m $(MODEL_SOURCE)/demand_pipeline.m model-always
	mkdir -p $(MODEL_BUILD)
	sed -e 's/[[:space:]]*$$//' $(model_edits_$(model_run)) $(if $(model_variant),-e 's/^  $(model_variant): false;/  $(model_variant): true;/') \
	  $(MODEL_SOURCE)/$(model_source_$(model_run)).m > $(MODEL_BUILD)/$*.m
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; start=$$(date +%s); \
	$(MODEL_BUILD)/$* > $@.part 2>&1 || status=$$?; \
	grep -h 'states,' $@.part | sed 's/^[[:space:]]*/$*: /'; \
	echo "$*: $$(( $$(date +%s) - start )) s wall"; \
	if [ -n "$(model_variant)" ]; then \
	  grep -A3 'error trace for' $@.part | grep -v '^$$' | sed -n 2p | sed 's/^[[:space:]]*/$*: counterexample: /'; \
	  test $$status -ne 0 && mv $@.part $@; \
	else \
	  test $$status -eq 0 && mv $@.part $@; \
	fi

model-always:
