# ============================================================================
# gating.mk : RTL testbench build with the clock-gate window checks
# ============================================================================

# Read after tb/bench.mk, whose sources, models and run loop it shares:
#   make -f Makefile -f tb/gating.mk bench-gating

GATING_DIR := build/bench-gating
GATING_BIN := $(GATING_DIR)/obj/bench

$(GATING_BIN): design.json $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(GATING_DIR)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DGATE_WINDOW_CHECKS \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique -j 4 \
	    --top-module $(BENCH_TOP) --Mdir $(GATING_DIR)/obj -o bench \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(GATING_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(GATING_DIR)/build.log; exit 1; }

.PHONY: bench-gating
bench-gating: BENCH_DIR := $(GATING_DIR)
bench-gating: BENCH_BIN := $(GATING_BIN)
bench-gating: $(GATING_BIN)
	$(call bench_runs,)

bench-gating-%: BENCH_DIR := $(GATING_DIR)
bench-gating-%: BENCH_BIN := $(GATING_BIN)
bench-gating-%: $(GATING_BIN)
	$(call bench_runs,$*)
