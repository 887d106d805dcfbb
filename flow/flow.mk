# ============================================================================
# flow.mk : physical flow targets of level rcb
# ============================================================================

FLOW_CORES   ?= 8
FLOW_WORK    ?= $(CURDIR)/$(BUILD)/rcb
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/rcb/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) \
       OPENROAD_EXE=$(shell command -v openroad) \
       YOSYS_EXE=$(shell command -v yosys) \
       $(FLOW_ARGS)

.PHONY: synth floorplan place cts flow-clean ci-flow check-floorplan signoff-early

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

flow-clean:
	rm -rf $(FLOW_WORK)

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

check-floorplan:
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -no_init -exit -threads 2 \
	    scripts/check_floorplan.tcl

signoff-early:
	signoff run signoff/rcb.toml --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff-early

ci-flow:
	scripts/ci_flow.sh
