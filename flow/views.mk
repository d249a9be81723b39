# ============================================================================
# views.mk : hand-off views of the base and ECO revisions
# ============================================================================

.PHONY: views views-base views-eco views-compare views-pin-access

ifndef VIEW_DIR

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
# Each revision's views are made by this file alone, in which the final files are plain
# prerequisites. With the flow's rules loaded, a changed key would start the flow again.
VIEW_FLAGS = -f $(FLOW_DIR)/views.mk OPENROAD='$(OPENROAD)' PYTHON='$(PYTHON)'

# One revision at a time, for memory
views: views-base .WAIT views-eco

views-base:
	$(MAKE) $(VIEW_FLAGS) VIEW_DIR=$(BUILD_DIR)

views-eco:
	$(MAKE) $(VIEW_FLAGS) VIEW_DIR=$(ECO_DIR) VIEW_PERIOD_PS=$(ECO_PERIOD_PS)

# The checks of the views run apart from them, on views already made. Every corner of both
# revisions is checked, whatever an earlier one gave.
views-compare views-pin-access:
	status=0; \
	$(MAKE) -k $(VIEW_FLAGS) VIEW_DIR=$(BUILD_DIR) $@ || status=1; \
	$(MAKE) -k $(VIEW_FLAGS) VIEW_DIR=$(ECO_DIR) VIEW_PERIOD_PS=$(ECO_PERIOD_PS) $@ || status=1; \
	exit $$status

else

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTPARALLEL:

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
PYTHON       ?= python3
VIEWS         = $(VIEW_DIR)/views
MODEL_DIR     = $(VIEW_DIR)/model
VIEW_CORNERS  = ss tt ff
VIEW_MODES    = func shift
VIEW_FILES    = $(addprefix $(VIEWS)/,rtm.gds rtm.lef rtm.v rtm_pg.v \
                  $(foreach corner,$(VIEW_CORNERS),rtm_$(corner)_max.lib rtm_$(corner)_min.lib rtm_$(corner).spef) \
                  $(foreach mode,$(VIEW_MODES),rtm_$(mode).sdc))

# The ECO revision's clk_mon period is set in eco.mk.
VIEW_CLOCK    = $(if $(VIEW_PERIOD_PS),MON_PERIOD_PS=$(VIEW_PERIOD_PS))
TIMING_INPUTS = $(VIEW_DIR)/6_final.odb $(VIEW_DIR)/6_final.spef $(FLOW_DIR)/views.mk \
                $(if $(VIEW_PERIOD_PS),$(FLOW_DIR)/eco.mk)
TIMING_ENV    = VIEW_DB=$(VIEW_DIR)/6_final.odb VIEW_SPEF=$(VIEW_DIR)/6_final.spef VIEW_FILE=$@

# $(call view_run,NAME,COMMAND) writes the view's log and its run time in seconds.
define view_run
	@mkdir -p $(@D) $(VIEW_DIR)/logs
	/usr/bin/time -f '%e' -o $(VIEW_DIR)/logs/views_$(1).seconds $(2) > $(VIEW_DIR)/logs/views_$(1).log
endef

views: $(VIEW_DIR)/6_final.odb $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Layout and abstract
# ----------------------------------------------------------------------------
$(VIEWS)/rtm.gds: $(VIEW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/rtm.lef: $(VIEW_DIR)/6_final.odb $(FLOW_DIR)/view_lef.tcl
	$(call view_run,lef,env VIEW_DB=$< VIEW_FILE=$@ $(OPENROAD) $(FLOW_DIR)/view_lef.tcl)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
$(VIEWS)/rtm.v: $(VIEW_DIR)/6_final.odb $(FLOW_DIR)/view_netlist.tcl
	$(call view_run,netlist,env VIEW_DB=$< VIEW_SUPPLIES=0 VIEW_FILE=$@ $(OPENROAD) $(FLOW_DIR)/view_netlist.tcl)

$(VIEWS)/rtm_pg.v: $(VIEW_DIR)/6_final.odb $(FLOW_DIR)/view_netlist.tcl
	$(call view_run,netlist_pg,env VIEW_DB=$< VIEW_SUPPLIES=1 VIEW_FILE=$@ $(OPENROAD) $(FLOW_DIR)/view_netlist.tcl)

# ----------------------------------------------------------------------------
# Timing models and parasitics by corner
# ----------------------------------------------------------------------------
# The timing model counts the clock ports' driving cell into every arc, and the output load
# into every clock-to-output arc, so it reads the constraints without either. The reset
# ports' bound ignores clock latency, which the model would turn into a setup arc that
# credits the capture clock's tree, so the model times them by their input delay alone.
$(VIEWS)/model.sdc: $(SDC_FILE) $(FLOW_DIR)/views.mk
	@mkdir -p $(@D)
	test "$$(grep -c '^[[:space:]]*set_max_delay .*-from \[get_ports $$reset\]' $<)" = 1
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_load/d' \
	  -e '/^[[:space:]]*set_max_delay .*-from \[get_ports $$reset\]/d' $< > $@

# The model writer's own model and the block's port timing stay in model/. The generator
# makes the max and min views from them, with the block's derates in the input checks and
# the earliest clock-to-output delays in the min view.
$(VIEWS)/rtm_%_max.lib $(VIEWS)/rtm_%_min.lib: $(TIMING_INPUTS) $(VIEWS)/model.sdc $(FLOW_DIR)/view_model.tcl \
                                               $(FLOW_DIR)/view_library.py
	@mkdir -p $(MODEL_DIR)
	$(call view_run,$*_lib,env SDC_MODE=func $(VIEW_CLOCK) VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/model.sdc \
	  VIEW_RAW=$(MODEL_DIR)/rtm_$*.lib VIEW_PORTS=$(MODEL_DIR)/rtm_$*_ports.txt \
	  $(TIMING_ENV) $(OPENROAD) $(FLOW_DIR)/view_model.tcl)
	$(PYTHON) $(FLOW_DIR)/view_library.py $(MODEL_DIR)/rtm_$*.lib $(MODEL_DIR)/rtm_$*_ports.txt $* \
	  $(VIEWS)/rtm_$*_max.lib $(VIEWS)/rtm_$*_min.lib | tee -a $(VIEW_DIR)/logs/views_$*_lib.log

# The kit has one extraction rule set, so every corner carries the same parasitics.
$(VIEWS)/rtm_%.spef: $(VIEW_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Timing models against the block
# ----------------------------------------------------------------------------
# OpenROAD holds one design a session, so each corner takes two: the block, which leaves its
# port slacks and the wrapper's constraints in compare/, then a wrapper around the model,
# which links to the abstract as its LEF master. A failed comparison leaves its report in
# the log alone.
COMPARE_DIR   = $(VIEW_DIR)/compare
COMPARE_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/compare_$(corner).txt)

views-compare: $(VIEW_DIR)/6_final.odb $(COMPARE_FILES)

$(VIEWS)/compare_%.txt: $(TIMING_INPUTS) $(VIEWS)/model.sdc $(VIEWS)/rtm_%_max.lib $(VIEWS)/rtm_%_min.lib \
                        $(VIEWS)/rtm.lef $(FLOW_DIR)/checks/view_compare.tcl
	$(call view_run,$*_compare_block,env VIEW_COMPARE_SIDE=block SDC_MODE=func $(VIEW_CLOCK) VIEW_CORNER=$* \
	  VIEW_SDC=$(VIEWS)/model.sdc VIEW_WORK=$(COMPARE_DIR) $(TIMING_ENV) $(OPENROAD) $(FLOW_DIR)/checks/view_compare.tcl)
	$(call view_run,$*_compare,env VIEW_COMPARE_SIDE=model VIEW_CORNER=$* VIEW_LIB_MAX=$(VIEWS)/rtm_$*_max.lib \
	  VIEW_LIB_MIN=$(VIEWS)/rtm_$*_min.lib VIEW_LEF=$(VIEWS)/rtm.lef VIEW_WORK=$(COMPARE_DIR) VIEW_FILE=$@ \
	  $(OPENROAD) $(FLOW_DIR)/checks/view_compare.tcl)

# ----------------------------------------------------------------------------
# Abstract in a chip top
# ----------------------------------------------------------------------------
# A top around the abstract routes a wire to every pin. A failed check leaves its report in
# the log alone.
views-pin-access: $(VIEW_DIR)/6_final.odb $(VIEWS)/pin_access.txt

$(VIEWS)/pin_access.txt: $(VIEWS)/rtm.lef $(FLOW_DIR)/checks/pin_access.tcl
	$(call view_run,pin_access,env PIN_ACCESS_LEF=$< PIN_ACCESS_WORK=$(VIEW_DIR)/pin_access \
	  $(OPENROAD) $(FLOW_DIR)/checks/pin_access.tcl)
	grep -E '^(FAIL|PASS|summary|block pins)' $(VIEW_DIR)/logs/views_pin_access.log > $@

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
$(VIEWS)/rtm_%.sdc: $(TIMING_INPUTS) $(SDC_FILE) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/view_sdc.tcl
	$(call view_run,$*_sdc,env SDC_MODE=$* $(VIEW_CLOCK) $(TIMING_ENV) $(OPENROAD) $(FLOW_DIR)/view_sdc.tcl)

endif
