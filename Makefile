# ============================================================================
# Makefile : Cullera-RCB build, test and sign-off targets
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
BUILD      := build
SIGNOFF    := signoff run signoff/rcb.toml

.PHONY: all test signoff layout-image cases model-check lint signoff-quick mutants clean

all: test

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := tb/models/sg13g2_slgcp_1.v \
              $(SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

lint:
	verilator --lint-only -Wall -Wno-MULTITOP +define+FUNCTIONAL --top-module rcb_top $(SIM_MODELS) $(RTL_FILES)

# ----------------------------------------------------------------------------
# Testbench, flow and power
# ----------------------------------------------------------------------------

include tb/bench.mk
include tb/gating.mk
include tb/extra.mk
include tb/reg_timing.mk
include flow/flow.mk
include power/power.mk
-include tb/gatesim.mk
-include flow/measure.mk
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------

signoff-quick:
	$(SIGNOFF) --only lock,design,bench,coverage --out $(BUILD)/signoff-quick

mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff-mutants -j 8

test:
	scripts/test.sh

# The level from a clean checkout to GDS, signoff in both modes and the
# project's own checks on the final layout.
signoff:
	scripts/signoff.sh

layout-image:
	scripts/layout_image.sh

clean:
	rm -rf $(BUILD)/bench $(BUILD)/signoff-quick $(BUILD)/signoff-mutants
