ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
WORK_ROOT ?= $(ROOT)/build/flow
HANDOFF_DIR ?= $(ROOT)/build/handoff
TOP_VARIANT ?= eco_swap
CORNERS := slow typ fast
MODES := func shift

# the slice's views as its flow wrote them (make -f flow/Makefile
# slice-abstract), and their committed copies, which the top was built on
SLICE_VIEWS := $(WORK_ROOT)/kolda_slice/views
COMMITTED_SLICE_VIEWS := $(ROOT)/views/kolda_slice
RESULTS_kolda_slice := $(WORK_ROOT)/kolda_slice/results/asap7/kolda_slice/base
RESULTS_kolda_lsu := $(WORK_ROOT)/kolda_lsu/results/asap7/kolda_lsu/$(TOP_VARIANT)

# An openroad session with the level's platform settings. Its logs and
# scratch files stay under the hand-off folder, never in the flow's.
session = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(HANDOFF_DIR)/work/$(1) NUM_CORES=4 \
	KOLDA_SLICE_VIEWS=$(COMMITTED_SLICE_VIEWS) \
	KOLDA_HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	KOLDA_HANDOFF_ODB=$(RESULTS_$(1))/6_final.odb

.PHONY: all views check

all: check

# level, extra inputs of its Liberty views
define level_views
views: $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1).$(mode).$(corner).sdc))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(RESULTS_$(1))/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

# Liberty, parasitics and clock insertion of one corner
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)
	$(3)
endef

# Constraints of one mode at one corner, resolved on the level's database
# with that corner's parasitics as sign-off resolves them, so that they read
# in a bare timer without sign-off's helper. Level, mode.
define mode_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).%.sdc: $(HANDOFF_DIR)/$(1)/$(1)_%.lib $(RESULTS_$(1))/6_final.odb \
		$(ROOT)/flow/handoff/sdc.tcl $(ROOT)/constraints/$(1).$(2).sdc $(ROOT)/constraints/$(1).sdc
	$$(call session,$(1)) RUN_SCRIPT=$(ROOT)/flow/handoff/sdc.tcl KOLDA_MODE=$(2) CORNERS=$$* \
		KOLDA_MODE_SDC=$(ROOT)/constraints/$(1).$(2).sdc RUN_LOG_NAME_STEM=sdc_$(2)_$$* run
endef
$(foreach level,kolda_slice kolda_lsu,$(foreach mode,$(MODES),$(eval $(call mode_sdc,$(level),$(mode)))))

# The slice's views are the ones that its flow wrote, with the generator
# that writes the top's (flow/handoff/views.tcl), and that were committed for
# the top's flow and sign-off (make -f flow/Makefile slice-views): copied.
slice_view_copy = mkdir -p $$(@D) && cp $(SLICE_VIEWS)/kolda_slice_$$*.lib $(SLICE_VIEWS)/kolda_slice_$$*_min.lib \
	$(SLICE_VIEWS)/kolda_slice_$$*.spef $(SLICE_VIEWS)/kolda_slice_$$*.insertion $$(@D)/
$(eval $(call level_views,kolda_slice,$(SLICE_VIEWS)/kolda_slice.lef,$(slice_view_copy)))

$(HANDOFF_DIR)/kolda_slice/kolda_slice.lef: $(SLICE_VIEWS)/kolda_slice.lef
	mkdir -p $(@D)
	cp $< $@

# The top's, in a session a corner, and its LEF
top_view_run = $$(call session,kolda_lsu) RUN_SCRIPT=$(ROOT)/flow/handoff/views.tcl KOLDA_VIEW=lib CORNERS=$$* \
	RUN_LOG_NAME_STEM=views_$$* run
$(eval $(call level_views,kolda_lsu,$(RESULTS_kolda_lsu)/6_final.odb $(ROOT)/flow/handoff/views.tcl \
	$(ROOT)/flow/handoff/abstract_util.tcl $(ROOT)/constraints/kolda_lsu.sdc \
	$(foreach corner,$(CORNERS),$(COMMITTED_SLICE_VIEWS)/kolda_slice_$(corner).lib),$(top_view_run)))

$(HANDOFF_DIR)/kolda_lsu/kolda_lsu.lef: $(RESULTS_kolda_lsu)/6_final.odb $(ROOT)/flow/handoff/views.tcl \
		$(ROOT)/flow/handoff/abstract_util.tcl
	$(call session,kolda_lsu) RUN_SCRIPT=$(ROOT)/flow/handoff/views.tcl KOLDA_VIEW=lef RUN_LOG_NAME_STEM=views_lef run

# the views read back as chip integration reads them, each level in turn;
# both are checked, and the target fails if either failed. The handed SDC's
# port slacks are compared with those of the level's sign-off run.
SIGNOFF_DIR ?= $(ROOT)/build/signoff
SIGNOFF_kolda_slice ?= $(SIGNOFF_DIR)/kolda_slice
SIGNOFF_kolda_lsu ?= $(SIGNOFF_DIR)/kolda_lsu
check_run = $(call session,$(1)) KOLDA_SIGNOFF_DIR=$(SIGNOFF_$(1)) RUN_SCRIPT=$(ROOT)/scripts/check_views.py \
	RUN_LOG_NAME_STEM=check_views run

check: views
	status=0; \
	$(call check_run,kolda_slice) || status=1; \
	$(call check_run,kolda_lsu) || status=1; \
	exit $$status
