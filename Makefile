# ============================================================================
# Makefile : rtm build from RTL through placement
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT        := $(CURDIR)
FLOW_DIR    := $(ROOT)/flow
RTL_DIR     := $(ROOT)/rtl
BUILD_DIR   ?= $(ROOT)/build/rtm

include $(FLOW_DIR)/config.mk
include $(FLOW_DIR)/backend.mk
include $(FLOW_DIR)/route_repair.mk
include $(FLOW_DIR)/route_split.mk
include $(FLOW_DIR)/pin_channels.mk
include $(FLOW_DIR)/final.mk
include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/clock_insertion.mk
include $(FLOW_DIR)/views.mk

RTL_FILES   ?= $(RTL_DIR)/rtm_pkg.sv $(filter-out $(RTL_DIR)/rtm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FILE    ?= $(FLOW_DIR)/rtm.sdc

YOSYS       ?= yosys
OPENROAD    ?= openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON      ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

export FLOW_DIR BUILD_DIR RTL_FILES SDC_FILE MQ_ENTRIES PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS \
       MACRO_LIBS SLOW_LIBS TYPICAL_LIBS FAST_LIBS DFF_LIB TRACKS_TCL RC_TCL DONT_USE_CELLS CLOCK_PS ICG_CELL \
       GATE_CELL GATE_MIN_FLOPS TIE_HI TIE_LO BUFFER_CELL CORE_WIDTH CORE_HEIGHT CORE_MARGIN \
       BANK_COLUMN TAG_CHANNEL MACRO_HALO RING_CHANNEL_MIN THREADS TAP_CELL TAP_DISTANCE \
       PLACE_DENSITY MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER SCAN_CHAINS CTS_START CTS_ROOT_BUFFER \
       CTS_BUFFERS CTS_MAX_FANOUT CTS_LEAF_SPREAD_UM CTS_LEAF_MOVE_UM CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE SETUP_MARGIN_PS \
       HOLD_MARGIN_PS ROUTE_THREADS ROUTE_MAX_ATTEMPTS CLOCK_SLEW_PS CLOCK_SPLIT_BUFFER CLOCK_SPLIT \
       MACRO_PIN_WINDOW_UM MACRO_PIN_PULL_UM MACRO_PIN_SEARCH_UM ROUTE_SPLIT_BUFFER ROUTE_SPLIT_MIN_UM \
       ROUTE_SPLIT_SEARCH_UM PIN_CHANNEL_TRACKS

# ----------------------------------------------------------------------------
# Content keys: a stage reruns when the text of its inputs or settings changes
# ----------------------------------------------------------------------------
# $(call key,NAME,FILES,SETTINGS) rewrites BUILD_DIR/NAME.key only when its hash changes.
define key
	@mkdir -p $(BUILD_DIR)/logs
	@{ cat $(2); echo '$(3)'; } | sha256sum > $(BUILD_DIR)/$(1).key.new
	@cmp -s $(BUILD_DIR)/$(1).key.new $(BUILD_DIR)/$(1).key \
	  && rm $(BUILD_DIR)/$(1).key.new || mv $(BUILD_DIR)/$(1).key.new $(BUILD_DIR)/$(1).key
endef

# $(call run,STAGE,COMMAND) writes the stage's log and its run time in seconds.
define run
	/usr/bin/time -f '%e' -o $(BUILD_DIR)/logs/$(1).seconds $(2) > $(BUILD_DIR)/logs/$(1).log
endef

.PHONY: FORCE synth floorplan place scan cts route route-repair images summary checks ci-flow clean-rtm flow-tests
FORCE:

SYNTH_INPUTS     = $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/icg_map.v $(FLOW_DIR)/config.mk
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/load.tcl $(FLOW_DIR)/floorplan.tcl \
                   $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/config.mk
PLACE_INPUTS     = $(BUILD_DIR)/2_floorplan.odb $(SDC_FILE) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/place.tcl \
                   $(FLOW_DIR)/paths.tcl $(FLOW_DIR)/config.mk
REPAIR_INPUTS    = $(BUILD_DIR)/3_1_global_place.odb $(FLOW_DIR)/place_repair.tcl $(FLOW_DIR)/paths.tcl \
                   $(FLOW_DIR)/port_buffers.tcl
SCAN_INPUTS      = $(BUILD_DIR)/3_place.odb $(FLOW_DIR)/scan_stitch.tcl
CTS_INPUTS       = $(BUILD_DIR)/$(CTS_START).odb $(SDC_FILE) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_leaves.tcl \
                   $(FLOW_DIR)/paths.tcl \
                   $(FLOW_DIR)/port_buffers.tcl \
                   $(FLOW_DIR)/backend.mk
GRT_INPUTS       = $(BUILD_DIR)/4_cts.odb $(SDC_FILE) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/paths.tcl \
                   $(FLOW_DIR)/pin_channels.tcl $(FLOW_DIR)/pin_channels.mk \
                   $(FLOW_DIR)/port_buffers.tcl \
                   $(FLOW_DIR)/backend.mk
DRT_INPUTS       = $(BUILD_DIR)/5_1_global_route.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/backend.mk
REPAIR_ROUTE_INPUTS = $(BUILD_DIR)/5_route.odb $(SDC_FILE) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/route_repair.tcl \
                   $(FLOW_DIR)/route_procs.tcl $(FLOW_DIR)/route_attempt.tcl $(FLOW_DIR)/route_attempts.sh \
                   $(FLOW_DIR)/port_buffers.tcl \
                   $(FLOW_DIR)/paths.tcl $(FLOW_DIR)/backend.mk $(FLOW_DIR)/route_repair.mk
REPAIR_HOLD_INPUTS  = $(BUILD_DIR)/5_3_repair.odb $(REPAIR_ROUTE_INPUTS) $(FLOW_DIR)/route_split.tcl \
                   $(FLOW_DIR)/route_split.mk

$(BUILD_DIR)/synth.key: FORCE
	$(call key,synth,$(SYNTH_INPUTS),$(MQ_ENTRIES))
$(BUILD_DIR)/floorplan.key: $(BUILD_DIR)/1_synth.v FORCE
	$(call key,floorplan,$(FLOORPLAN_INPUTS),)
$(BUILD_DIR)/place.key: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call key,place,$(PLACE_INPUTS),)
$(BUILD_DIR)/repair.key: $(BUILD_DIR)/3_1_global_place.odb FORCE
	$(call key,repair,$(REPAIR_INPUTS),)
$(BUILD_DIR)/scan.key: $(BUILD_DIR)/3_place.odb FORCE
	$(call key,scan,$(SCAN_INPUTS),)
$(BUILD_DIR)/cts.key: $(BUILD_DIR)/$(CTS_START).odb FORCE
	$(call key,cts,$(CTS_INPUTS),)
$(BUILD_DIR)/grt.key: $(BUILD_DIR)/4_cts.odb FORCE
	$(call key,grt,$(GRT_INPUTS),)
$(BUILD_DIR)/drt.key: $(BUILD_DIR)/5_1_global_route.odb FORCE
	$(call key,drt,$(DRT_INPUTS),)
$(BUILD_DIR)/route_repair.key: $(BUILD_DIR)/5_route.odb FORCE
	$(call key,route_repair,$(REPAIR_ROUTE_INPUTS),)
$(BUILD_DIR)/hold_repair.key: $(BUILD_DIR)/5_3_repair.odb FORCE
	$(call key,hold_repair,$(REPAIR_HOLD_INPUTS),)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.key
	$(call run,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)
	$(PYTHON) $(FLOW_DIR)/checks/cell_count.py $(BUILD_DIR)/reports/synth_stat.txt \
	  | tee $(BUILD_DIR)/reports/synth_cells.txt
	ln -sf 1_synth.v $(BUILD_DIR)/synth.v

# ----------------------------------------------------------------------------
# Floorplan, pins and power grid
# ----------------------------------------------------------------------------
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.key
	$(call run,2_1_floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)
	$(call run,2_2_pins,$(OPENROAD) $(FLOW_DIR)/pins.tcl)
	$(call run,2_3_pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/place.key
	$(call run,3_1_global_place,$(OPENROAD) $(FLOW_DIR)/place.tcl)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/repair.key
	$(call run,3_2_place_repair,$(OPENROAD) $(FLOW_DIR)/place_repair.tcl)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan: $(BUILD_DIR)/3_4_scan.odb

$(BUILD_DIR)/3_4_scan.odb: $(BUILD_DIR)/scan.key
	$(call run,3_4_scan,$(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.key
	$(call run,4_cts,$(OPENROAD) $(FLOW_DIR)/cts.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
ROUTE_OPENROAD ?= openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_1_global_route.odb: $(BUILD_DIR)/grt.key
	$(call run,5_1_global_route,$(OPENROAD) $(FLOW_DIR)/global_route.tcl)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/drt.key
	$(call run,5_2_detail_route,$(ROUTE_OPENROAD) $(FLOW_DIR)/detail_route.tcl)

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------
# The first pass repairs slew, setup and hold on the parasitics of detailed routing. The
# second repairs hold again on the parasitics of the first pass's own routing.
route-repair: $(BUILD_DIR)/5_4_hold.odb

$(BUILD_DIR)/5_3_repair.odb: $(BUILD_DIR)/route_repair.key
	$(call run,5_3_extract,env EXTRACT_DB=$(BUILD_DIR)/5_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_route.spef \
	  $(OPENROAD) $(FLOW_DIR)/extract.tcl)
	rm -f $(BUILD_DIR)/5_3_repair_route.status
	$(call run,5_3_repair,env REPAIR_PASS=full REPAIR_START=5_route REPAIR_START_DRC=5_2_route_drc REPAIR_OUT=5_3_repair \
	  $(ROUTE_OPENROAD) $(FLOW_DIR)/route_repair.tcl)
	env REPAIR_OUT=5_3_repair bash $(FLOW_DIR)/route_attempts.sh $(ROUTE_OPENROAD)

$(BUILD_DIR)/5_4_hold.odb: $(BUILD_DIR)/hold_repair.key
	$(call run,5_4_extract,env EXTRACT_DB=$(BUILD_DIR)/5_3_repair.odb EXTRACT_SPEF=$(BUILD_DIR)/5_3_repair.spef \
	  $(OPENROAD) $(FLOW_DIR)/extract.tcl)
	rm -f $(BUILD_DIR)/5_4_hold_route.status
	$(call run,5_4_hold,env REPAIR_PASS=hold REPAIR_START=5_3_repair REPAIR_START_DRC=5_3_repair_drc REPAIR_OUT=5_4_hold \
	  $(ROUTE_OPENROAD) $(FLOW_DIR)/route_repair.tcl)
	env REPAIR_OUT=5_4_hold bash $(FLOW_DIR)/route_attempts.sh $(ROUTE_OPENROAD)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
images: $(BUILD_DIR)/images/2_floorplan.png $(BUILD_DIR)/images/3_place.png \
        $(BUILD_DIR)/images/3_place_registers.png $(BUILD_DIR)/images/6_final.png \
        $(BUILD_DIR)/images/6_final_units.png

# The README's picture: every cell by unit, macros outlined, without fill
$(BUILD_DIR)/images/%_units.png: $(BUILD_DIR)/%.odb $(FLOW_DIR)/register_map.tcl $(FLOW_DIR)/unit_map.py
	@mkdir -p $(@D)
	MAP_DB=$< MAP_TEXT=$(BUILD_DIR)/images/$*_boxes.txt $(OPENROAD) $(FLOW_DIR)/register_map.tcl \
	  > $(BUILD_DIR)/logs/$*_unit_map.log
	$(PYTHON) $(FLOW_DIR)/unit_map.py $(BUILD_DIR)/images/$*_boxes.txt $@ 1200 560

$(BUILD_DIR)/images/%_registers.png: $(BUILD_DIR)/%.odb $(FLOW_DIR)/register_map.tcl $(FLOW_DIR)/register_map.py
	@mkdir -p $(@D)
	MAP_DB=$< MAP_TEXT=$(BUILD_DIR)/images/$*_boxes.txt $(OPENROAD) $(FLOW_DIR)/register_map.tcl \
	  > $(BUILD_DIR)/logs/$*_register_map.log
	$(PYTHON) $(FLOW_DIR)/register_map.py $(BUILD_DIR)/images/$*_boxes.txt $@

$(BUILD_DIR)/images/%.png: $(BUILD_DIR)/%.odb $(FLOW_DIR)/images.py
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_DIR)/images.py $(BUILD_DIR)/$*.def $@

# ----------------------------------------------------------------------------
# Key report lines of a placed run
# ----------------------------------------------------------------------------
summary: $(BUILD_DIR)/3_place.odb
	$(PYTHON) $(FLOW_DIR)/summary.py $(BUILD_DIR)/reports > $(BUILD_DIR)/reports/summary.txt

# ----------------------------------------------------------------------------
# Checks, and the flow as CI runs it
# ----------------------------------------------------------------------------
CHECK_DB ?= $(BUILD_DIR)/3_1_global_place.odb

checks: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) $(FLOW_DIR)/checks/floorplan_targets.tcl | tee $(BUILD_DIR)/reports/floorplan_targets.txt
	CHECK_DB=$(CHECK_DB) $(OPENROAD) $(FLOW_DIR)/checks/vt_share.tcl | tee $(BUILD_DIR)/reports/vt_share.txt
	CHECK_DB=$(CHECK_DB) $(OPENROAD) $(FLOW_DIR)/checks/supplies.tcl | tee $(BUILD_DIR)/reports/supplies.txt

ci-flow: $(BUILD_DIR)/3_1_global_place.odb
	$(MAKE) checks CHECK_DB=$(BUILD_DIR)/3_1_global_place.odb

clean-rtm:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Murphi models and the four-state reset check
# ----------------------------------------------------------------------------
include models/model.mk
include scripts/xcheck.mk
include scripts/scan.mk

# ----------------------------------------------------------------------------
# APB crossing unit testbench
# ----------------------------------------------------------------------------
.PHONY: apb-cdc

apb-cdc:
	bash tests/apb/run.sh

# ----------------------------------------------------------------------------
# Continuous integration: function checks and the flow side by side
# ----------------------------------------------------------------------------
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-layout ci-early

ci: flow-tests apb-cdc
	$(MAKE) -j2 ci-function ci-layout

# The flow's own drivers on good and bad inputs
flow-tests:
	bash tests/flow/route_attempts_test.sh

ci-function:
	$(SIGNOFF) run signoff/rtm.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-function

ci-layout: ci-flow xcheck
	bash tests/flow/eco_frozen_test.sh $(BUILD_DIR)/3_1_global_place.odb
	$(MAKE) ci-early

ci-early:
	$(SIGNOFF) run signoff/rtm.toml --early $(BUILD_DIR)/3_1_global_place.odb \
	  --out build/signoff/ci-early

# ----------------------------------------------------------------------------
# Sign-off: the whole run, then the project's own checks on the final layout
# ----------------------------------------------------------------------------
# Every part runs, whatever an earlier one gave, and any failure fails the target.
SIGNOFF_OUT     ?= build/signoff/rtm
SIGNOFF_ECO_OUT ?= build/signoff/rtm_850
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv, which the record
# check compares later runs with; commit the file after such a run.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-base signoff-eco

signoff: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/6_final.odb
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# The base's part needs only its own final database, so it can run while the ECO rounds do.
signoff-base: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(BUILD_DIR)/reports
	status=0; \
	$(SIGNOFF) run signoff/rtm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee $(BUILD_DIR)/reports/signoff.txt || status=1; \
	$(PYTHON) $(FLOW_DIR)/signoff_summary.py $(SIGNOFF_OUT)/report.json > $(BUILD_DIR)/reports/signoff_summary.txt || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) layout-checks || status=1; \
	exit $$status

signoff-eco: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)/reports
	status=0; \
	$(SIGNOFF) run signoff/rtm_850.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_OUT) | tee $(ECO_DIR)/reports/signoff.txt || status=1; \
	$(PYTHON) $(FLOW_DIR)/signoff_summary.py $(SIGNOFF_ECO_OUT)/report.json > $(ECO_DIR)/reports/signoff_summary.txt || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/6_final.v SCAN_DIR=$(ECO_DIR)/scan_shift || status=1; \
	$(MAKE) eco-budget || status=1; \
	$(MAKE) eco-frozen || status=1; \
	MON_PERIOD_PS=$(ECO_PERIOD_PS) $(MAKE) layout-checks LAYOUT_DIR=$(ECO_DIR) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Global-route estimate of the placed design, outside CI
# ----------------------------------------------------------------------------
.PHONY: congestion

congestion: $(BUILD_DIR)/3_place.odb
	CONGESTION_DB=$< $(OPENROAD) $(FLOW_DIR)/congestion.tcl > $(BUILD_DIR)/logs/congestion.log
	grep -A12 'Final congestion report' $(BUILD_DIR)/logs/congestion.log | tee $(BUILD_DIR)/reports/congestion.txt
