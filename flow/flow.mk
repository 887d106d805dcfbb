# ============================================================================
# flow.mk : physical flow targets of level rcb
# ============================================================================

FLOW_CORES   ?= 8
FLOW_WORK    ?= $(CURDIR)/$(BUILD)/rcb
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/rcb/base
CHECK_STAGE  ?= 3_place

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) \
       OPENROAD_EXE=$(shell command -v openroad) \
       YOSYS_EXE=$(shell command -v yosys) \
       $(FLOW_ARGS)

.PHONY: synth floorplan place cts grt route eco finish flow-clean ci-flow check-floorplan signoff-early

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
	CHECK_ODB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb openroad -no_splash -no_init -exit -threads 2 \
	    scripts/check_floorplan.tcl

signoff-early:
	signoff run signoff/rcb.toml --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff-early

ci-flow:
	scripts/ci_flow.sh

grt:
	$(ORFS) grt

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# Last repairs on the routed database: writes 5_4_eco.odb, which replaces
# 5_route.odb ahead of the final stage.
eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_3_route_pre_eco.odb
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
