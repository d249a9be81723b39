# ============================================================================
# eco.mk : timing ECO rounds of the 850 MHz revision
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
ECO_DIR       = $(ROOT)/build/rtm_850
ECO_SCRIPTS   = $(ROOT)/eco
ECO_PERIOD_PS = 1176.5

# Rounds are eco/round_1.tcl, eco/round_2.tcl and so on, applied in order.
ECO_ROUNDS      := $(shell ls $(ROOT)/eco 2>/dev/null | sed -n 's/^round_\([0-9][0-9]*\)\.tcl$$/\1/p' | sort -n)
ECO_FINAL_START  = eco_round_$(or $(lastword $(ECO_ROUNDS)),0)
# The Makefile sets SDC_FILE after its includes, later than these rules are read.
ECO_INPUTS       = $(ECO_SCRIPTS)/apply_round.tcl $(FLOW_DIR)/route_procs.tcl $(FLOW_DIR)/route_attempt.tcl \
                   $(FLOW_DIR)/route_attempts.sh $(FLOW_DIR)/route_repair.mk $(ECO_SCRIPTS)/slvt_swaps.tcl $(ECO_SCRIPTS)/report_timing.tcl \
                   $(ECO_SCRIPTS)/timing_summary.tcl $(or $(SDC_FILE),$(FLOW_DIR)/rtm.sdc) $(FLOW_DIR)/eco.mk

# The period goes to the ECO's own commands only. Exported with the rest, it would move the
# base revision's clock too.
FINAL_INPUTS_ECO = $(FLOW_DIR)/final.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/final.mk $(FLOW_DIR)/config.mk \
                   $(ECO_SCRIPTS)/report_timing.tcl

ECO_ENV = env BUILD_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) ECO_SCRIPTS=$(ECO_SCRIPTS) MON_PERIOD_PS=$(ECO_PERIOD_PS)

.PHONY: eco eco-budget eco-frozen

# $(call eco_key,NAME,FILES,SETTINGS) rewrites ECO_DIR/NAME.key only when its hash changes, so
# that a stage reruns when the text of its inputs changes and never for a date.
define eco_key
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@{ cat $(2); echo '$(3)'; } | sha256sum > $(ECO_DIR)/$(1).key.new
	@cmp -s $(ECO_DIR)/$(1).key.new $(ECO_DIR)/$(1).key \
	  && rm $(ECO_DIR)/$(1).key.new || mv $(ECO_DIR)/$(1).key.new $(ECO_DIR)/$(1).key
endef

# ----------------------------------------------------------------------------
# Round 0: the base revision's final database
# ----------------------------------------------------------------------------
$(ECO_DIR)/eco_round_0.key: $(BUILD_DIR)/6_final.odb FORCE
	$(call eco_key,eco_round_0,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(ECO_INPUTS),$(ECO_PERIOD_PS))

$(ECO_DIR)/eco_round_0.odb: $(ECO_DIR)/eco_round_0.key
	cp $(BUILD_DIR)/6_final.spef $(ECO_DIR)/eco_round_0.spef
	cp $(BUILD_DIR)/6_final.odb $@
	$(ECO_ENV) ECO_DB=$@ ECO_SPEF=$(ECO_DIR)/eco_round_0.spef ECO_REPORT=$(ECO_DIR)/reports/eco_round_0_timing.rpt \
	  $(OPENROAD) $(ECO_SCRIPTS)/report_timing.tcl > $(ECO_DIR)/logs/eco_round_0_timing.log
	head -3 $(ECO_DIR)/reports/eco_round_0_timing.rpt

# ----------------------------------------------------------------------------
# Rounds: changes and routing, extraction, slack at the ECO period
# ----------------------------------------------------------------------------
# $(call eco_round,N) builds round N on round N-1.
define eco_round
$(ECO_DIR)/eco_round_$(1).key: $(ECO_DIR)/eco_round_$(shell expr $(1) - 1).odb FORCE
	$$(call eco_key,eco_round_$(1),$$< $$(<:.odb=.spef) $(ECO_SCRIPTS)/round_$(1).tcl $$(ECO_INPUTS),$$(ECO_PERIOD_PS))

$(ECO_DIR)/eco_round_$(1).odb: $(ECO_DIR)/eco_round_$(1).key
	rm -f $(ECO_DIR)/eco_round_$(1)_route.status
	$$(ECO_ENV) ECO_ROUND=$(1) ECO_START_DB=$(ECO_DIR)/eco_round_$(shell expr $(1) - 1).odb \
	  ECO_START_SPEF=$(ECO_DIR)/eco_round_$(shell expr $(1) - 1).spef \
	  $$(ROUTE_OPENROAD) $$(ECO_SCRIPTS)/apply_round.tcl > $$(ECO_DIR)/logs/eco_round_$(1).log
	$$(ECO_ENV) REPAIR_OUT=eco_round_$(1) bash $$(FLOW_DIR)/route_attempts.sh $$(ROUTE_OPENROAD)
	$$(ECO_ENV) EXTRACT_DB=$$@ EXTRACT_SPEF=$$(@:.odb=.spef) \
	  $$(OPENROAD) $$(FLOW_DIR)/extract.tcl > $$(ECO_DIR)/logs/eco_round_$(1)_extract.log
	$$(ECO_ENV) ECO_DB=$$@ ECO_SPEF=$$(@:.odb=.spef) ECO_REPORT=$$(ECO_DIR)/reports/eco_round_$(1)_timing.rpt \
	  $$(OPENROAD) $$(ECO_SCRIPTS)/report_timing.tcl > $$(ECO_DIR)/logs/eco_round_$(1)_timing.log
	head -3 $$(ECO_DIR)/reports/eco_round_$(1)_timing.rpt
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# ----------------------------------------------------------------------------
# Fill, database, GDS and budget of the revision
# ----------------------------------------------------------------------------
$(ECO_DIR)/final.key: $(ECO_DIR)/$(ECO_FINAL_START).odb FORCE
	$(call eco_key,final,$(ECO_DIR)/$(ECO_FINAL_START).odb $(FINAL_INPUTS_ECO),$(ECO_FINAL_START) $(FILL_CELLS) $(CELL_GDS) $(MACRO_GDS))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/final.key
	$(ECO_ENV) FINAL_START=$(ECO_FINAL_START) $(OPENROAD) $(FLOW_DIR)/final.tcl > $(ECO_DIR)/logs/6_1_final.log
	$(ECO_ENV) $(PYTHON) $(FLOW_DIR)/gds.py > $(ECO_DIR)/logs/6_2_gds.log
	$(ECO_ENV) ECO_DB=$@ ECO_SPEF=$(ECO_DIR)/6_final.spef ECO_REPORT=$(ECO_DIR)/reports/6_final_timing.rpt \
	  $(OPENROAD) $(ECO_SCRIPTS)/report_timing.tcl > $(ECO_DIR)/logs/6_final_timing.log

eco: $(ECO_DIR)/6_final.odb
	head -3 $(ECO_DIR)/reports/6_final_timing.rpt
	$(MAKE) eco-budget

eco-budget: $(ECO_DIR)/6_final.odb
	CHECK_DB=$(ECO_DIR)/6_final.odb ECO_BASE_DB=$(BUILD_DIR)/6_final.odb \
	  $(OPENROAD) $(FLOW_DIR)/checks/eco_budget.tcl | tee $(ECO_DIR)/reports/eco_budget.txt

eco-frozen: $(ECO_DIR)/6_final.odb
	CHECK_DB=$(ECO_DIR)/6_final.odb ECO_BASE_DB=$(BUILD_DIR)/6_final.odb \
	  $(OPENROAD) $(FLOW_DIR)/checks/eco_frozen.tcl | tee $(ECO_DIR)/reports/eco_frozen.txt
