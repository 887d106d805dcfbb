# ============================================================================
# handoff.mk : views of the routed block for chip integration
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_TOP     := rcb_top
HANDOFF_WORK     = $(FLOW_WORK)/results/ihp-sg13g2/rcb
HANDOFF_FINAL    = $(FLOW_RESULTS)/6_final
HANDOFF_RC       = $(HANDOFF_WORK)/handoff-rc
HANDOFF_SPEF     = $(HANDOFF_RC)/rcb_typ.spef
HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RC)/rcb_$(corner).spef)
HANDOFF_SDC      = $(HANDOFF_WORK)/handoff-sdc
HANDOFF_POWER    = $(BUILD)/measure/power/report.txt
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: handoff handoff-clean
.PRECIOUS: $(HANDOFF_WORK)/handoff-%/check.figures

handoff: $(HANDOFF)/CHECKS

handoff-clean:
	rm -rf $(HANDOFF) $(addprefix $(HANDOFF_WORK)/handoff-,$(HANDOFF_CORNERS) rc sdc checks)

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

$(HANDOFF_FINAL).odb $(HANDOFF_FINAL).gds:
	@echo "handoff: $@ is missing, the flow has not reached its final stage (make finish)" >&2
	@exit 1

# The power figures must be measured on this layout, not an older one.
$(HANDOFF_POWER): $(HANDOFF_FINAL).odb
	@echo "handoff: $@ is missing or older than the final layout (make power-final)" >&2
	@exit 1

# ----------------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------------

# The escaped slashes of the clock tree names are made plain in a copy of
# the final database, from which the netlists, the parasitics and every view
# are written. The platform ships nominal extraction rules only, so the slow
# and fast files are the nominal extraction with its capacitance scaled, and
# the timing views are all written from the nominal file.
$(HANDOFF_RC)/rcb.odb $(HANDOFF_RC)/rcb.v $(HANDOFF_RC)/rcb_powered.v $(HANDOFF_RC)/parasitics.txt \
        $(HANDOFF_SPEFS) &: $(HANDOFF_FINAL).odb scripts/handoff_database.tcl scripts/handoff_ports.tcl
	$(ORFS) FLOW_VARIANT=handoff-rc CORNERS= run RUN_SCRIPT=$(CURDIR)/scripts/handoff_database.tcl \
	    RUN_LOG_NAME_STEM=handoff_database HANDOFF_ODB=$(HANDOFF_FINAL).odb

# ----------------------------------------------------------------------------
# View and check of one corner
# ----------------------------------------------------------------------------

# Each session loads one corner. With several loaded, the fast view would
# get the slow clock-to-output. ORFS takes the typical Liberty from
# LIB_FILES when CORNERS is empty.
ORFS_CORNER_slow := slow
ORFS_CORNER_typ  :=
ORFS_CORNER_fast := fast

HANDOFF_ORFS = $(ORFS) FLOW_VARIANT=handoff-$* CORNERS=$(ORFS_CORNER_$*)

# The layout session writes the view's constraints and times the ports.
# The view is written from the same database, parasitics and constraints,
# and then timed in the chip's place.
$(HANDOFF_WORK)/handoff-%/check.figures: $(HANDOFF_RC)/rcb.odb $(HANDOFF_SPEF) $(HANDOFF_SDC)/rcb_func.sdc \
        scripts/handoff_ports.tcl scripts/handoff_layout.tcl
	mkdir -p $(@D)
	ln -sfn $(HANDOFF_RC)/rcb.odb $(@D)/6_final.odb
	ln -sfn $(HANDOFF_SPEF) $(@D)/6_final.spef
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_layout.tcl RUN_LOG_NAME_STEM=handoff_layout \
	    HANDOFF_CORNER=$* HANDOFF_FUNC_SDC=$(HANDOFF_SDC)/rcb_func.sdc

$(HANDOFF_WORK)/handoff-%/check.txt: $(HANDOFF_WORK)/handoff-%/check.figures \
        scripts/handoff_divider.tcl scripts/handoff_view.tcl
	rm -f $@ $(@D)/$(HANDOFF_TOP)_$*.lib $(@D)/$(HANDOFF_TOP).lef
	$(HANDOFF_ORFS) do-generate_abstract PLATFORM_TCL=$(CURDIR)/scripts/handoff_divider.tcl
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_view.tcl RUN_LOG_NAME_STEM=handoff_view \
	    HANDOFF_CORNER=$* || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# Written on the final layout from the mode's own file, as sign-off reads
# it, with the flow's corners so that the port delays name their reference
# registers as in the flow. The flow's final constraints leave scan_en
# free for repair and cannot stand for the functional mode.
$(HANDOFF_SDC)/rcb_%.sdc: flow/rcb_%.sdc $(HANDOFF_RC)/rcb.odb $(HANDOFF_SPEF) \
        scripts/handoff_ports.tcl scripts/handoff_sdc.tcl
	$(ORFS) FLOW_VARIANT=handoff-sdc run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
	    HANDOFF_MODE_SDC=$(CURDIR)/$< HANDOFF_TARGET=$@ \
	    HANDOFF_ODB=$(HANDOFF_RC)/rcb.odb HANDOFF_SPEF=$(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Collection
# ----------------------------------------------------------------------------

# Neither netlist may hold a fill, decap or antenna cell, and the three
# abstracts must be one file.
$(HANDOFF)/MANIFEST: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/handoff-$(corner)/check.txt) \
        $(HANDOFF_SDC)/rcb_func.sdc $(HANDOFF_SDC)/rcb_shift.sdc $(HANDOFF_RC)/rcb.v $(HANDOFF_RC)/rcb_powered.v \
        $(HANDOFF_SPEFS) $(HANDOFF_RC)/parasitics.txt $(HANDOFF_POWER) $(HANDOFF_FINAL).gds scripts/handoff_notes.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_FINAL).gds $(HANDOFF)/rcb.gds
	cp $(HANDOFF_RC)/rcb.v $(HANDOFF_RC)/rcb_powered.v $(HANDOFF)/
	! grep -E '^\s*sg13g2_(fill|decap|antenna)' $(HANDOFF)/rcb.v $(HANDOFF)/rcb_powered.v
	cp $(HANDOFF_SDC)/rcb_func.sdc $(HANDOFF_SDC)/rcb_shift.sdc $(HANDOFF)/
	cp $(HANDOFF_SPEFS) $(HANDOFF)/
	cp $(HANDOFF_POWER) $(HANDOFF)/rcb_power.txt
	cp $(HANDOFF_WORK)/handoff-typ/$(HANDOFF_TOP).lef $(HANDOFF)/rcb.lef
	for corner in $(HANDOFF_CORNERS); do \
	    run=$(HANDOFF_WORK)/handoff-$$corner; \
	    cmp $$run/$(HANDOFF_TOP).lef $(HANDOFF)/rcb.lef || exit 1; \
	    cp $$run/$(HANDOFF_TOP)_$$corner.lib $(HANDOFF)/rcb_$$corner.lib || exit 1; \
	    cp $$run/check.txt $(HANDOFF)/rcb_check_$$corner.txt || exit 1; \
	done
	$(PYTHON_EXE) scripts/handoff_notes.py $(HANDOFF) $(HANDOFF_RC)/parasitics.txt
	cd $(HANDOFF) && sha256sum README rcb* > MANIFEST
	cat $(HANDOFF)/MANIFEST

# ----------------------------------------------------------------------------
# Checks of the delivery
# ----------------------------------------------------------------------------

# A failed check removes the manifest, so that the next run collects the
# views again and repeats every check.
$(HANDOFF)/CHECKS: $(HANDOFF)/MANIFEST scripts/handoff_check.py scripts/handoff_constraints.tcl \
        scripts/check_gds_layers.py
	$(PYTHON_EXE) scripts/handoff_check.py $(HANDOFF) --tech-lef $(HANDOFF_TECH_LEF) \
	    --constraints scripts/handoff_constraints.tcl --gds-layers scripts/check_gds_layers.py \
	    --logs $(HANDOFF_WORK)/handoff-checks || { rm -f $(HANDOFF)/MANIFEST; exit 1; }
