# ============================================================================
# measure.mk : clock, layer and power measurements on the final layout
# ============================================================================

MEASURE_DIR ?= $(BUILD)/measure

.PHONY: clock-report clock-wire gds-layers power-final wire-model

# ----------------------------------------------------------------------------
# Clock trees, macro lead and utilization
# ----------------------------------------------------------------------------

CLOCK_ODB       ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_OUT       ?= $(MEASURE_DIR)/clock
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=

# One corner a session, since latencies mix when several are loaded. The
# func session extracts the corner's parasitics and the shift session
# reads them again.
clock-report:
	@mkdir -p $(CLOCK_OUT)
	@rm -f $(CLOCK_OUT)/*.tsv $(CLOCK_OUT)/*.txt
	@status=0; \
	for corner in slow fast; do \
	    given=$$([ $$corner = slow ] && echo "$(CLOCK_SPEF_SLOW)" || echo "$(CLOCK_SPEF_FAST)"); \
	    rm -f $(CLOCK_OUT)/$$corner.spef; \
	    for mode in func shift; do \
	        spef=$$given; \
	        if [ -z "$$given" ] && [ $$mode = shift ]; then spef=$(CLOCK_OUT)/$$corner.spef; fi; \
	        log=$(CLOCK_OUT)/$${corner}_$$mode.log; \
	        CLOCK_ODB=$(CLOCK_ODB) CLOCK_OUT=$(CLOCK_OUT) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	        CLOCK_SPEF_SLOW=$$spef CLOCK_SPEF_FAST=$$spef \
	            timeout 3600 openroad -no_splash -exit -threads 2 scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	        echo "$$corner $$mode: $$(grep -E '^CLOCK REPORT' $$log || echo 'no verdict, see '$$log)"; \
	        grep -E '^FAIL ' $$log || true; \
	    done; \
	done; \
	head -n 1 $(CLOCK_OUT)/slow_func.tsv > $(CLOCK_OUT)/clock.tsv 2> /dev/null; \
	for file in $(CLOCK_OUT)/slow_func.tsv $(CLOCK_OUT)/slow_shift.tsv $(CLOCK_OUT)/fast_func.tsv $(CLOCK_OUT)/fast_shift.tsv; do \
	    [ -f $$file ] && tail -n +2 $$file >> $(CLOCK_OUT)/clock.tsv; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Layers of the GDS
# ----------------------------------------------------------------------------

GDS_FILE ?= $(FLOW_RESULTS)/6_final.gds
GDS_OUT  ?= $(MEASURE_DIR)/gds

gds-layers:
	@mkdir -p $(GDS_OUT)
	@$(PYTHON_EXE) scripts/check_gds_layers.py $(GDS_FILE) > $(GDS_OUT)/layers.txt; \
	status=$$?; \
	cat $(GDS_OUT)/layers.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Power with extracted parasitics
# ----------------------------------------------------------------------------

POWER_FINAL_ODB  ?= $(FLOW_RESULTS)/6_final.odb
POWER_FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
POWER_FINAL_OUT  ?= $(MEASURE_DIR)/power

power-final:
	POWER_ODB=$(POWER_FINAL_ODB) POWER_SPEF=$(POWER_FINAL_SPEF) POWER_OUT=$(POWER_FINAL_OUT) \
	    bash scripts/power.sh

# ----------------------------------------------------------------------------
# Clock wire
# ----------------------------------------------------------------------------

CLOCK_WIRE_ODB  ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_WIRE_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_WIRE_OUT  ?= $(MEASURE_DIR)/clock-wire

# Routed clock wire by layer and level, and its ground and coupling
# capacitance in the typical extraction that power-final reads.
clock-wire:
	@mkdir -p $(CLOCK_WIRE_OUT)
	CLOCK_WIRE_ODB=$(CLOCK_WIRE_ODB) CLOCK_WIRE_OUT=$(CLOCK_WIRE_OUT) \
	    openroad -no_splash -no_init -exit -threads 1 scripts/clock_wire.tcl > $(CLOCK_WIRE_OUT)/clock_wire.log 2>&1 \
	    || { tail -5 $(CLOCK_WIRE_OUT)/clock_wire.log; exit 1; }
	$(PYTHON) scripts/clock_wire_caps.py $(CLOCK_WIRE_SPEF) $(CLOCK_WIRE_OUT)

# ----------------------------------------------------------------------------
# Wire model
# ----------------------------------------------------------------------------

WIRE_MODEL_ODB  ?= $(FLOW_RESULTS)/6_final.odb
WIRE_MODEL_DEF  ?= $(FLOW_RESULTS)/6_final.def
WIRE_MODEL_SPEF ?= $(BUILD)/signoff/rcb/parasitics/slow_1p08V_125C.spef
WIRE_MODEL_OUT  ?= $(MEASURE_DIR)/wire-model

# Fits the layer RC of flow/layer_rc.tcl to sign-off's extraction of a
# routed layout.
wire-model:
	@mkdir -p $(WIRE_MODEL_OUT)
	WIRE_MODEL_ODB=$(WIRE_MODEL_ODB) WIRE_MODEL_SPEF=$(WIRE_MODEL_SPEF) WIRE_MODEL_OUT=$(WIRE_MODEL_OUT)/capacitance.tsv \
	    openroad -no_splash -no_init -exit -threads 1 scripts/wire_model.tcl > $(WIRE_MODEL_OUT)/wire_model.log 2>&1
	$(PYTHON) scripts/fit_wire_model.py $(WIRE_MODEL_DEF) $(WIRE_MODEL_OUT)/capacitance.tsv $(WIRE_MODEL_SPEF) \
	    | tee $(WIRE_MODEL_OUT)/fit.txt
