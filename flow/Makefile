ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK_ROOT ?= $(ROOT)/build/flow

# The platform sets DONT_USE_CELLS itself, so only make's command line can add
# DFFHQx4, which has no scan twin. The platform sets MAKE_TRACKS the same way.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(WORK_ROOT)/$(1) \
	DONT_USE_CELLS="$(DONT_USE)" \
	MAKE_TRACKS=$(ROOT)/flow/common/make_tracks.tcl

# Results are judged by the content of their inputs, not by dates: see stages.py.
stages = python3 $(ROOT)/flow/stages.py $(1) $(2) $(WORK_ROOT)/$(2)
orfs_stage = $(call stages,check,$(1)) && $(call orfs,$(1)) $(2) && $(call stages,stamp,$(1))

SLICE_RESULTS = $(WORK_ROOT)/kolda_slice/results/asap7/kolda_slice/base
SLICE_VIEWS = $(WORK_ROOT)/kolda_slice/views
LSU_RESULTS = $(WORK_ROOT)/kolda_lsu/results/asap7/kolda_lsu/base
include $(ROOT)/flow/kolda_lsu/route.mk

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-abstract slice-report slice-image slice-image-routed slice-ci-checks \
	lsu-synth lsu-floorplan lsu-place lsu-cts lsu-route lsu-final lsu-eco lsu-report lsu-image lsu-image-routed ci-place clean-slice clean-lsu

# slice
slice-synth:
	$(call orfs_stage,kolda_slice,synth)

slice-floorplan:
	$(call orfs_stage,kolda_slice,floorplan)

slice-place:
	$(call orfs_stage,kolda_slice,place)

slice-cts:
	$(call orfs_stage,kolda_slice,cts)

slice-route:
	$(call orfs_stage,kolda_slice,route)

# the last setup and slew misses of the routed slice go to SLVT twins before
# the final report (flow/kolda_slice/vt_swap.tcl)
slice-final:
	$(call orfs_stage,kolda_slice,finish PRE_FINAL_REPORT_TCL=$(ROOT)/flow/kolda_slice/vt_swap.tcl)

# the slice's views from the routed database: one Liberty view a session and
# corner, the LEF, and the netlist, parasitics and constraints beside them
abstract_run = $(call orfs,kolda_slice) RUN_SCRIPT=$(ROOT)/flow/kolda_slice/abstract.tcl \
	KOLDA_VIEWS=$(SLICE_VIEWS) KOLDA_ABSTRACT_SOURCE=6_final

slice-abstract: slice-final
	$(MAKE) -f $(ROOT)/flow/Makefile $(SLICE_VIEWS)/kolda_slice.lef

$(SLICE_VIEWS)/kolda_slice.lef: $(SLICE_RESULTS)/6_final.odb $(ROOT)/flow/kolda_slice/abstract.tcl \
		$(ROOT)/constraints/kolda_slice.sdc
	$(abstract_run) KOLDA_VIEW=lib CORNERS=slow run
	$(abstract_run) KOLDA_VIEW=lib CORNERS=fast run
	$(abstract_run) KOLDA_VIEW=lib CORNERS=typ run
	$(abstract_run) KOLDA_VIEW=lef run
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/kolda_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS)/kolda_slice.spef
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_VIEWS)/kolda_slice.sdc
	$(call stages,stamp-views,kolda_slice)

# top
lsu-synth: slice-abstract
	$(call orfs_stage,kolda_lsu,synth)

lsu-floorplan: slice-abstract
	$(call orfs_stage,kolda_lsu,floorplan)

lsu-place: slice-abstract
	$(call orfs_stage,kolda_lsu,place)

lsu-cts: slice-abstract
	$(call orfs_stage,kolda_lsu,cts)

lsu-route: slice-abstract
	$(call orfs_stage,kolda_lsu,route $(LSU_ROUTE_SETTINGS))

lsu-final: slice-abstract
	$(call orfs_stage,kolda_lsu,finish $(LSU_ROUTE_SETTINGS))

# the hold ECO on the routed top, as the flow variant "eco": delay cells where
# the routed database misses the hold margin, only the changed nets routed
# again, then the flow's own final report and GDS
LSU_ECO = $(WORK_ROOT)/kolda_lsu/results/asap7/kolda_lsu/eco

lsu-eco: lsu-final
	$(call stages,check,kolda_lsu)
	if [ ! -f $(LSU_ECO)/6_final.gds ]; then \
		mkdir -p $(LSU_ECO) && \
		$(call orfs,kolda_lsu) RUN_SCRIPT=$(ROOT)/flow/kolda_lsu/eco.tcl KOLDA_ECO_BASE=$(LSU_RESULTS) \
			KOLDA_ECO_OUT=$(LSU_ECO) RUN_LOG_NAME_STEM=7_eco run && \
		cp $(LSU_ECO)/6_1_fill.sdc $(LSU_ECO)/6_final.sdc && \
		$(call orfs,kolda_lsu) FLOW_VARIANT=eco do-6_report do-gds; \
	fi
	$(call stages,stamp,kolda_lsu)

# placed timing at the slow corner, in each mode
slice-report:
	for mode in func shift flow; do \
		$(call orfs,kolda_slice) RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl KOLDA_MODE=$$mode CORNERS=slow run; \
	done

lsu-report:
	for mode in func shift flow; do \
		$(call orfs,kolda_lsu) RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl KOLDA_MODE=$$mode CORNERS=slow run; \
	done

# layout pictures of the placed levels
slice-image:
	openroad -python -exit $(ROOT)/flow/common/layout_dump.py $(SLICE_RESULTS)/3_place.odb \
		$(WORK_ROOT)/kolda_slice/placed_shapes.json
	klayout -zz -r $(ROOT)/flow/common/layout_image.py -rd shapes=$(WORK_ROOT)/kolda_slice/placed_shapes.json \
		-rd png=$(ROOT)/runs/kolda_slice_placed.png -rd width=240 -rd height=610

lsu-image:
	openroad -python -exit $(ROOT)/flow/common/layout_dump.py $(LSU_RESULTS)/3_place.odb \
		$(WORK_ROOT)/kolda_lsu/placed_shapes.json
	klayout -zz -r $(ROOT)/flow/common/layout_image.py -rd shapes=$(WORK_ROOT)/kolda_lsu/placed_shapes.json \
		-rd png=$(ROOT)/runs/kolda_lsu_placed.png -rd width=400 -rd height=640

# pictures of the routed levels, from their GDS
slice-image-routed:
	klayout -zz -r $(ROOT)/flow/common/gds_image.py -rd gds=$(SLICE_RESULTS)/6_final.gds \
		-rd png=$(ROOT)/runs/kolda_slice_routed.png -rd width=480 -rd height=1220

lsu-image-routed:
	klayout -zz -r $(ROOT)/flow/common/gds_image.py -rd gds=$(LSU_RESULTS)/6_final.gds \
		-rd png=$(ROOT)/runs/kolda_lsu_routed.png -rd width=800 -rd height=1280

# CI: the slice from a clean folder through placement, and its checks
ci-place:
	WORK_ROOT=$(ROOT)/build/flow/ci $(ROOT)/flow/ci_place.sh

slice-ci-checks:
	for mode in func flow; do \
		$(call orfs,kolda_slice) RUN_SCRIPT=$(ROOT)/flow/common/ci_checks.tcl KOLDA_CHECK_SOURCE=3_place \
			KOLDA_MODE=$$mode CORNERS=slow run || exit 1; \
	done

clean-slice:
	rm -rf $(WORK_ROOT)/kolda_slice

clean-lsu:
	rm -rf $(WORK_ROOT)/kolda_lsu
