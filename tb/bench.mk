# ============================================================================
# bench.mk : Verilator build and runs of the testbench
# ============================================================================

PDK_ROOT     ?= /opt/pdk
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_DIR    := build/bench
BENCH_BIN    := $(BENCH_DIR)/obj/bench

# ----------------------------------------------------------------------------
# Sources from design.json
# ----------------------------------------------------------------------------

BENCH_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP    := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

BENCH_MODELS := tb/models/sg13g2_slgcp_1.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach macro,$(BENCH_MACROS),$(SRAM_MODELS)/$(macro).v)

# One line per run, its test name and then its plusargs, optionally only
# the run named in the first argument
BENCH_LIST   := python3 -c 'import json, sys; \
    runs = json.load(open("design.json"))["bench"]["plusargs"]; \
    name = lambda args: args.split("+test=")[1].split()[0]; \
    [print(name(args), args) for args in runs if len(sys.argv) < 2 or name(args) == sys.argv[1]]'

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(BENCH_BIN): design.json $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique -j 4 \
	    --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when it exits cleanly, prints no BENCH FAIL or Verilator
# error, and its last line other than FIGURE and Verilator lines is BENCH PASS
define bench_runs
	@$(BENCH_LIST) $(1) | { \
	    passed=0; failed=0; total=0; \
	    while read -r name args; do \
	        log=$(BENCH_DIR)/$$name.log; \
	        start=$$(date +%s.%N); \
	        ./$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	        seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	        total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	        last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | sed '/^[[:space:]]*$$/d' | tail -n 1); \
	        if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	           && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); \
	            [ -n "$$last" ] || last="exit $$code, no verdict"; \
	        fi; \
	        printf '%-14s %7s s  %s\n' "$$name" "$$seconds" "$$last"; \
	        grep '^FIGURE ' $$log | sed 's/^/               /'; \
	    done; \
	    [ $$((passed + failed)) -gt 0 ] || { echo "no run named $(1) in design.json"; failed=1; }; \
	    printf '%-14s %7s s\n' "total" "$$total"; \
	    echo "$$passed passed, $$failed failed"; \
	    [ $$failed -eq 0 ]; \
	}
endef

.PHONY: bench
bench: $(BENCH_BIN)
	$(call bench_runs,)

bench-%: $(BENCH_BIN)
	$(call bench_runs,$*)
