# ============================================================================
# scan.mk : scan chain checks of the stitched rtm database
# ============================================================================

SCAN_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_DB          ?= $(BUILD_DIR)/3_4_scan.odb
SCAN_NETLIST     ?= $(BUILD_DIR)/3_4_scan.v
SCAN_CHAINS_FILE ?= $(BUILD_DIR)/reports/scan_chains.txt
SCAN_DIR         ?= $(BUILD_DIR)/scan_shift
SCAN_BREAK       ?=

.PHONY: scan-stitch-check scan-shift

# Shift paths, clock domains, synchroniser order and balance against the chain list
scan-stitch-check:
	@mkdir -p $(BUILD_DIR)/reports
	CHECK_DB=$(SCAN_DB) SCAN_CHAINS_FILE=$(SCAN_CHAINS_FILE) \
	  $(OPENROAD) $(SCAN_ROOT)/tests/scan/scan_stitch_check.tcl | tee $(BUILD_DIR)/reports/scan_stitch_check.txt

# SCAN_BREAK=K swaps two SI connections of chain K in a copy of the netlist, which must fail.
scan-shift:
	SCAN_DIR=$(SCAN_DIR) $(SCAN_ROOT)/scripts/scan_shift.sh --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS_FILE) $(if $(SCAN_BREAK),--break $(SCAN_BREAK))
