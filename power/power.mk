# ============================================================================
# power.mk : power target, included by the project Makefile
# ============================================================================

.PHONY: power

power:
	bash scripts/power.sh
