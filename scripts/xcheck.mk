# ============================================================================
# xcheck.mk : unknown-value check of the netlist after reset
# ============================================================================

XCHECK_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))xcheck.sh)
XCHECK_DIR    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../build/xcheck)

.PHONY: xcheck

xcheck:
	XCHECK_DIR=$(XCHECK_DIR) MQ_ENTRIES=$(MQ_ENTRIES) $(XCHECK_SCRIPT)
