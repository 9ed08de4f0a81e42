ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
WORK_ROOT ?= $(ROOT)/build/flow
HANDOFF_DIR ?= $(ROOT)/build/handoff
TOP_VARIANT ?= eco_c
CORNERS := slow typ fast

SLICE_VIEWS := $(WORK_ROOT)/kolda_slice/views
RESULTS_kolda_slice := $(WORK_ROOT)/kolda_slice/results/asap7/kolda_slice/base
RESULTS_kolda_lsu := $(WORK_ROOT)/kolda_lsu/results/asap7/kolda_lsu/$(TOP_VARIANT)

# An openroad session with the level's platform settings. Its logs and
# scratch files stay under the hand-off folder, never in the flow's.
session = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(HANDOFF_DIR)/work/$(1) NUM_CORES=4 \
	KOLDA_SLICE_VIEWS=$(SLICE_VIEWS) \
	KOLDA_HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	KOLDA_HANDOFF_ODB=$(RESULTS_$(1))/6_final.odb

.PHONY: all views check

all: check

# level, extra inputs of its Liberty views
define level_views
views: $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
	$(foreach mode,func shift,$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(RESULTS_$(1))/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

# Liberty, parasitics and clock insertion of one corner
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(RESULTS_$(1))/6_final.odb $(ROOT)/flow/handoff/views.tcl \
		$(ROOT)/flow/handoff/abstract_util.tcl $(ROOT)/constraints/$(1).sdc $(2)
	$(call session,$(1)) RUN_SCRIPT=$(ROOT)/flow/handoff/views.tcl KOLDA_VIEW=lib CORNERS=$$* \
		RUN_LOG_NAME_STEM=views_$$* run

# The mode files source the level's SDC from their own folder, so it is
# handed over beside them.
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(ROOT)/constraints/$(1).%.sdc $(ROOT)/constraints/$(1).sdc
	mkdir -p $$(@D)
	cp $(ROOT)/constraints/$(1).sdc $$(@D)/
	cp $$< $$@
endef

$(eval $(call level_views,kolda_slice,))
$(eval $(call level_views,kolda_lsu,$(foreach corner,$(CORNERS),$(SLICE_VIEWS)/kolda_slice_$(corner).lib)))

# The slice's abstract is the one that the top was built with
# (flow/kolda_slice/abstract.tcl), and the top's is written here the same way.
$(HANDOFF_DIR)/kolda_slice/kolda_slice.lef: $(SLICE_VIEWS)/kolda_slice.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/kolda_lsu/kolda_lsu.lef: $(RESULTS_kolda_lsu)/6_final.odb $(ROOT)/flow/handoff/views.tcl \
		$(ROOT)/flow/handoff/abstract_util.tcl
	$(call session,kolda_lsu) RUN_SCRIPT=$(ROOT)/flow/handoff/views.tcl KOLDA_VIEW=lef RUN_LOG_NAME_STEM=views_lef run

# the views read back as chip integration reads them, each level in turn;
# both are checked, and the target fails if either failed
check: views
	status=0; \
	$(call session,kolda_slice) RUN_SCRIPT=$(ROOT)/scripts/check_views.py RUN_LOG_NAME_STEM=check_views run || status=1; \
	$(call session,kolda_lsu) RUN_SCRIPT=$(ROOT)/scripts/check_views.py RUN_LOG_NAME_STEM=check_views run || status=1; \
	exit $$status
