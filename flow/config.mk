# ============================================================================
# config.mk : OpenROAD flow settings of level rcb
# ============================================================================

RCB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RCB_FLOW := $(RCB_ROOT)/flow
export RCB_FLOW
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = rcb_top
export DESIGN_NICKNAME = rcb
export PLATFORM        = ihp-sg13g2

ifeq ($(origin VERILOG_FILES), undefined)
  RCB_RTL := $(shell /usr/bin/python3 -c "import json;print(' '.join(json.load(open('$(RCB_ROOT)/design.json'))['files']))")
  export VERILOG_FILES := $(addprefix $(RCB_ROOT)/,$(RCB_RTL))
endif
export VERILOG_TOP_PARAMS ?=
export SDC_FILE      = $(RCB_FLOW)/rcb_flow.sdc
export RCB_SDC       = $(SDC_FILE)

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
# The flow's SDC only sources the functional one, so the period that the
# flow would read from it is given here, as that file states it.
export ABC_CLOCK_PERIOD_IN_PS  = 8.695

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Frozen core outline in um at BINS = 3: the measured cell and macro area
# at 56% and 1.5:1, derived in the specification, section 8.
CORE_WIDTH  ?= 1867.2
CORE_HEIGHT ?= 1243.62
DIE_MARGIN  ?= 10

export DIE_AREA  := 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(DIE_MARGIN)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(DIE_MARGIN)" | bc)
export CORE_AREA := $(DIE_MARGIN) $(DIE_MARGIN) $(shell echo "$(CORE_WIDTH) + $(DIE_MARGIN)" | bc) $(shell echo "$(CORE_HEIGHT) + $(DIE_MARGIN)" | bc)

export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(RCB_FLOW)/make_tracks.tcl
export FASTROUTE_TCL       = $(RCB_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(RCB_FLOW)/scan_replace.tcl
export MACRO_PLACE_HALO    = 15 15
export MACRO_PLACEMENT_TCL = $(RCB_FLOW)/floorplan.tcl
export TAPCELL_TCL         = $(RCB_FLOW)/rows.tcl
export PDN_TCL             = $(RCB_FLOW)/pdn.tcl
# Wire model fitted to the sign-off extraction, in place of the platform's.
export LAYER_PARASITICS_FILE = $(RCB_FLOW)/layer_rc.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                  ?= 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(RCB_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL          = $(RCB_FLOW)/post_place.tcl
# Hold margin before routing. In run c8 the flow's 0.25 ns ended at 0.123 ns
# on the ECO's extraction of the routed layout, and the ECO's 0.125 ns at
# 0.080 ns at sign-off. Most of the flow's delay cells sat on scan hops
# between skewed branches. With the chains ordered by clock branch after the
# tree (scan_order.tcl) those hops are few, so 0.10 ns is kept here and the
# ECO repairs the rest on extracted parasitics. Sign-off read 0.045 ns below
# the ECO in c8, and the ECO inserts its delay cells in one pass, which on
# the combined trial ended 0.014 ns under its target, so it aims at 0.10 ns.
export HOLD_SLACK_MARGIN              ?= 0.10
export ECO_HOLD_MARGIN                ?= 0.10
export SETUP_SLACK_MARGIN             ?= 0.3
export CAP_MARGIN                     ?= 15
export SLEW_MARGIN                    ?= 15

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on the tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# Left to itself the tree builder used sg13g2_buf_16 throughout, a third of
# the full-load power of run c5 on leaf nets of 20 to 50 fF. Its delay
# buffers, which balance the gated branches, toggle in every cycle, and
# were most of the idle power.
export CTS_BUF_LIST           ?= sg13g2_buf_2 sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(RCB_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(RCB_FLOW)/post_cts.tcl
# The SRAMs are clocked this much (ns, slow corner) before the registers'
# mean arrival: macro_clock.tcl taps the trunk for it.
export RCB_MACRO_LEAD         ?= 1.2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Antenna repair at global route ran for over 25 minutes without an end in
# the trial; the diodes are placed after detailed routing instead.
export SKIP_ANTENNA_REPAIR          = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# Fill without decap cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
