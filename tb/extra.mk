# ============================================================================
# extra.mk : testbench runs beyond the twelve of design.json
# ============================================================================

# Read after tb/bench.mk, whose build and run loop they share. The list is
# the [[extra_bench]] entry of signoff/rcb.toml, which sign-off counts for
# coverage and mutants.

.PHONY: bench-extra
bench-extra: BENCH_LIST := python3 tb/extra_runs.py
bench-extra: $(BENCH_BIN)
	$(call bench_runs,)
