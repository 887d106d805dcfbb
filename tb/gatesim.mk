# ============================================================================
# gatesim.mk : scan shift and four-state reset simulations
# ============================================================================

NETLIST     ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv
GATESIM_DIR ?= build/gatesim

.PHONY: scan-sim xcheck xcheck-rtl

scan-sim:
	python3 tb/scan/scan_sim.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --work $(GATESIM_DIR)/scan

xcheck:
	python3 tb/xcheck/xcheck.py --netlist $(NETLIST) --work $(GATESIM_DIR)/xcheck

xcheck-rtl:
	python3 tb/xcheck/xcheck.py --rtl --work $(GATESIM_DIR)/xcheck-rtl
