# ============================================================================
# reg_timing.mk : register access timing at the rated clocks
# ============================================================================

# Read after tb/bench.mk, whose sources and models it shares. Twelve seeds
# of each processor style; build/reg-timing/summary.txt adds up each count
# of tb/reg_timing.sv's output over the runs. A measurement, not a test.

REG_TIMING_DIR := build/reg-timing
REG_TIMING_BIN := $(REG_TIMING_DIR)/obj/reg_timing

$(REG_TIMING_BIN): design.json $(BENCH_RTL) $(BENCH_MODELS) tb/reg_timing.sv
	mkdir -p $(REG_TIMING_DIR)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique -j 4 \
	    --top-module reg_timing --Mdir $(REG_TIMING_DIR)/obj -o reg_timing \
	    $(BENCH_RTL) $(BENCH_MODELS) tb/reg_timing.sv > $(REG_TIMING_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(REG_TIMING_DIR)/build.log; exit 1; }

.PHONY: reg-timing
reg-timing: $(REG_TIMING_BIN)
	set -o pipefail; for style in 0 1; do for seed in $$(seq 1 12); do \
	    $(REG_TIMING_BIN) +style=$$style +seed=$$seed > $(REG_TIMING_DIR)/style$${style}_seed$$seed.log || exit 1; \
	    grep -q '^accesses 2000$$' $(REG_TIMING_DIR)/style$${style}_seed$$seed.log || { echo "style $$style seed $$seed did not finish"; exit 1; }; \
	done; \
	echo "style $$style (12 seeds):"; \
	cat $(REG_TIMING_DIR)/style$${style}_seed*.log | grep -v '^seed \|^- \|^accesses ' \
	    | awk -F': ' '{ total[$$1] += $$2 } END { for (line in total) print "  " line ": " total[line] }' | sort; \
	done | tee $(REG_TIMING_DIR)/summary.txt
