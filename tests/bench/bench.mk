# BENCH SOURCES
# tb/ holds locked copies of the testbench. The bench changes are one patch,
# applied to a copy under BENCH_SRC, which the sign-off configurations read.
# The copy is patched in a scratch folder and its files are replaced only
# where their content differs, so later steps see a change only when there
# is one.
BENCH_SRC = build/bench
BENCH_PATCH = tests/bench/fra_tb.patch
BENCH_SCRATCH = $(BENCH_SRC)/scratch

.PHONY: bench-sources
bench-sources: $(BENCH_SRC)/sources.sha

$(BENCH_SRC)/sources.sha: $(wildcard tb/*.sv) $(BENCH_PATCH)
	rm -rf $(BENCH_SCRATCH) && mkdir -p $(BENCH_SCRATCH) $(BENCH_SRC)/tb
	cp -r tb $(BENCH_SCRATCH)/
	patch -p1 -s --no-backup-if-mismatch -d $(BENCH_SCRATCH) < $(BENCH_PATCH)
	rsync -rc --delete $(BENCH_SCRATCH)/tb/ $(BENCH_SRC)/tb/
	rm -rf $(BENCH_SCRATCH)
	cat $$(find $(BENCH_SRC)/tb -type f | sort) | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(addprefix $(BENCH_SRC)/,$(wildcard tb/*.sv)): $(BENCH_SRC)/sources.sha ;
