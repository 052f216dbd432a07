# FORMAL
# The gated bank against one clocked on every edge, the cases that the
# proof must reach, and the bad cases, each of which must fail on its own
# assertion. A run that ends undecided, out of time or in error fails.
# The proof's sources are named from its own folder, where it must start.
BANK_PROOF_DIR = $(abspath build/formal/bank_clock)
BANK_BAD_CASES = read_gate_on_write_enable:same_read_data read_gate_late:same_read_data \
	write_gate_on_read_enable:same_contents write_gate_no_test_enable:open_in_shift

.PHONY: formal-bank
formal-bank:
	mkdir -p $(BANK_PROOF_DIR)
	for task in prove cover; do \
		(cd formal/bank_clock && sby -f -d $(BANK_PROOF_DIR)/$$task bank_clock.sby $$task) > $(BANK_PROOF_DIR)/$$task.log 2>&1; \
		status=$$(cut -d ' ' -f 1 $(BANK_PROOF_DIR)/$$task/status); \
		echo "$$task: $$status"; \
		[ "$$status" = PASS ] || exit 1; \
	done
	for entry in $(BANK_BAD_CASES); do \
		task=$${entry%%:*}; assertion=$${entry#*:}; \
		(cd formal/bank_clock && sby -f -d $(BANK_PROOF_DIR)/$$task bank_clock.sby $$task) > $(BANK_PROOF_DIR)/$$task.log 2>&1; \
		status=$$(cut -d ' ' -f 1 $(BANK_PROOF_DIR)/$$task/status); \
		echo "$$task: $$status"; \
		[ "$$status" = FAIL ] || exit 1; \
		grep -m 1 "failed assertion bank_clock_check.$$assertion " $(BANK_PROOF_DIR)/$$task.log \
			|| { echo "$$task did not fail on $$assertion"; exit 1; }; \
	done

# The overhead generator against a reference that keeps its own copy of
# the cycle before a slot and its own CRC. Each bad case is a patch in the
# proof's folder on a copy of the generator.
RPF_PROOF_DIR = $(abspath build/formal/overhead_rpf)
RPF_BAD_CASES = slot_cycle:payload_rpf crc_slot_cycle:block_crc crc_without_rpf:block_crc \
	reserved_bit:payload_reserved_zero

.PHONY: formal-rpf
formal-rpf:
	mkdir -p $(RPF_PROOF_DIR)
	for task in prove cover; do \
		(cd formal/overhead_rpf && sby -f -d $(RPF_PROOF_DIR)/$$task overhead_rpf.sby $$task) > $(RPF_PROOF_DIR)/$$task.log 2>&1; \
		status=$$(cut -d ' ' -f 1 $(RPF_PROOF_DIR)/$$task/status); \
		echo "$$task: $$status"; \
		[ "$$status" = PASS ] || exit 1; \
	done
	for entry in $(RPF_BAD_CASES); do \
		task=$${entry%%:*}; assertion=$${entry#*:}; \
		(cd formal/overhead_rpf && sby -f -d $(RPF_PROOF_DIR)/$$task overhead_rpf.sby $$task) > $(RPF_PROOF_DIR)/$$task.log 2>&1; \
		status=$$(cut -d ' ' -f 1 $(RPF_PROOF_DIR)/$$task/status); \
		echo "$$task: $$status"; \
		[ "$$status" = FAIL ] || exit 1; \
		grep -m 1 "failed assertion overhead_rpf_check.$$assertion " $(RPF_PROOF_DIR)/$$task.log \
			|| { echo "$$task did not fail on $$assertion"; exit 1; }; \
	done
