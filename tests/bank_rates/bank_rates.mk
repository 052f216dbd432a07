# BANK ENABLE RATES
# The workload run of the testbench under a probe that counts the
# cycles in which each bank reads and writes. Their rates give the bank
# clock power with the port clocks gated.
BANK_RATES_DIR = build/bank_rates
BANK_RATES_SOURCES = tests/bank_rates/cells.sv formal/bank_clock/icg_model.sv macros/fakeregfile_64x64.sv \
	$(shell python3 -c "import json; print(' '.join(json.load(open('designs/fra_top.json'))['files']))") \
	$(BENCH_SRC)/tb/fra_model.sv $(BENCH_SRC)/tb/fra_tb.sv tests/bank_rates/bank_rates.sv

.PHONY: bank-rates
bank-rates: bench-sources
	mkdir -p $(BANK_RATES_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
		--Mdir $(BANK_RATES_DIR)/obj --top-module bank_rates -o bank_rates $(BANK_RATES_SOURCES) \
		> $(BANK_RATES_DIR)/build.log 2>&1 || { tail -20 $(BANK_RATES_DIR)/build.log; exit 1; }
	$(BANK_RATES_DIR)/obj/bank_rates +test=workload +phy_clocks=8 +period_ns=0.94118 > $(BANK_RATES_DIR)/run.log 2>&1
	grep -q "^BENCH PASS" $(BANK_RATES_DIR)/run.log
	grep "^RATES" $(BANK_RATES_DIR)/run.log
