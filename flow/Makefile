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
# The stages that a failed run finished are stamped too, so that the next run
# keeps them (unstamped results count as changed and go, with all later ones).
stages = python3 $(ROOT)/flow/stages.py $(1) $(2) $(WORK_ROOT)/$(2)
orfs_stage = $(call stages,check,$(1)) && { $(call orfs,$(1)) $(2); status=$$?; $(call stages,stamp,$(1)); exit $$status; }

# The flow's GDS merge depends on a phony target, so its make merges the GDS
# again on every call and gives the file new header time stamps; sign-off then
# finds no slice run of that file. After 'check', a final GDS that is still
# there matches its inputs, and the flow is not called.
final_stage = $(call stages,check,$(1)) && \
	if [ -f $(WORK_ROOT)/$(1)/results/asap7/$(1)/base/6_final.gds ]; then \
		echo "stages: $(1) final GDS matches its inputs, not merged again"; \
	else \
		$(call orfs,$(1)) $(2); \
	fi && $(call stages,stamp,$(1))

SLICE_RESULTS = $(WORK_ROOT)/kolda_slice/results/asap7/kolda_slice/base
SLICE_VIEWS = $(WORK_ROOT)/kolda_slice/views
LSU_RESULTS = $(WORK_ROOT)/kolda_lsu/results/asap7/kolda_lsu/base
include $(ROOT)/flow/kolda_lsu/route.mk

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-abstract slice-views slice-report slice-image slice-image-routed slice-ci-checks \
	lsu-synth lsu-floorplan lsu-place lsu-cts lsu-grt lsu-route lsu-final lsu-eco lsu-report lsu-clock-report lsu-image lsu-image-routed ci-place clean-slice clean-lsu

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
	$(call final_stage,kolda_slice,finish PRE_FINAL_REPORT_TCL=$(ROOT)/flow/kolda_slice/vt_swap.tcl)

# The slice's views from the routed database, written by the hand-off's
# generator (flow/handoff/views.tcl), the one that writes every level's views:
# for each corner in a session of its own the Liberty model, its early view,
# the parasitics and the mean clock insertion, then the LEF. The top's flow
# and sign-off read the committed copies of these files (slice-views), and
# the hand-off gives the same files.
views_run = $(call orfs,kolda_slice) RUN_SCRIPT=$(ROOT)/flow/handoff/views.tcl \
	KOLDA_HANDOFF_OUT=$(SLICE_VIEWS) KOLDA_HANDOFF_ODB=$(SLICE_RESULTS)/6_final.odb

slice-abstract: slice-final
	$(MAKE) -f $(ROOT)/flow/Makefile $(SLICE_VIEWS)/kolda_slice.lef

$(SLICE_VIEWS)/kolda_slice.lef: $(SLICE_RESULTS)/6_final.odb $(ROOT)/flow/handoff/views.tcl \
		$(ROOT)/flow/handoff/abstract_util.tcl $(ROOT)/constraints/kolda_slice.sdc
	$(foreach corner,slow fast typ,$(views_run) KOLDA_VIEW=lib CORNERS=$(corner) RUN_LOG_NAME_STEM=views_$(corner) run &&) \
	$(views_run) KOLDA_VIEW=lef RUN_LOG_NAME_STEM=views_lef run
	$(call stages,stamp-views,kolda_slice)

# The slice's committed views (views/kolda_slice), written again from the
# views just built: the LEF, and at each corner the Liberty model, its early
# view and the clock insertion. The top's flow reads the committed ones, so
# it need not wait for the slice's run; the slice's sign-off holds them equal
# to the rebuilt ones (its [[rebuilt]] check).
COMMITTED_SLICE_VIEWS = $(ROOT)/views/kolda_slice

slice-views: slice-abstract
	cp $(SLICE_VIEWS)/kolda_slice.lef $(foreach corner,slow typ fast,$(SLICE_VIEWS)/kolda_slice_$(corner).lib \
		$(SLICE_VIEWS)/kolda_slice_$(corner)_min.lib $(SLICE_VIEWS)/kolda_slice_$(corner).insertion) \
		$(COMMITTED_SLICE_VIEWS)/

# top: through global routing on the slice's committed views alone; the
# detailed route and the final stage follow the slice's run (the router of
# each level takes up to 38 GB, and the top's GDS holds the slice's)
lsu-synth:
	$(call orfs_stage,kolda_lsu,synth)

lsu-floorplan:
	$(call orfs_stage,kolda_lsu,floorplan)

lsu-place:
	$(call orfs_stage,kolda_lsu,place)

lsu-cts:
	$(call orfs_stage,kolda_lsu,cts)

lsu-grt:
	$(call orfs_stage,kolda_lsu,grt $(LSU_ROUTE_SETTINGS))

lsu-route:
	$(call orfs_stage,kolda_lsu,route $(LSU_ROUTE_SETTINGS))

lsu-final: slice-final
	$(call final_stage,kolda_lsu,finish $(LSU_ROUTE_SETTINGS))

# The ECO on the routed top, in two rounds, each a flow variant of its own
# ("eco_a" from the routed top, "eco_b" from "eco_a"): slew, setup and hold
# repair on the extracted database (eco.tcl), detailed routing with the
# changed nets' wires removed and every other wire kept (eco_route.tcl), the
# flow's own final report and GDS, and the timing of the database before and
# after in each mode and corner (eco_timing.tcl, eight one-thread sessions
# side by side). A route that stops on a pin without an access point
# (DRT-1231) lists that pin, and the next route routes the pin's net as well;
# each round starts with the pins of eco_access_pins.txt and of the rounds
# before it. The round's counts and timing are gathered from its logs into
# eco_summary.txt among its reports.
#
# The rounds' margins are in flow/kolda_lsu/eco.mk, which the ECO stage's
# hash takes in.
include $(ROOT)/flow/kolda_lsu/eco.mk

LSU_WORK_RESULTS = $(WORK_ROOT)/kolda_lsu/results/asap7/kolda_lsu
LSU_WORK_REPORTS = $(WORK_ROOT)/kolda_lsu/reports/asap7/kolda_lsu
LSU_WORK_LOGS = $(WORK_ROOT)/kolda_lsu/logs/asap7/kolda_lsu
LSU_SIGNOFF_SPEF = $(ROOT)/build/signoff/kolda_lsu/parasitics
eco_timing = $(call orfs,kolda_lsu) NUM_CORES=1 RUN_SCRIPT=$(ROOT)/flow/kolda_lsu/eco_timing.tcl

# $(call eco_run,VARIANT,BASE VARIANT,BASE'S ROUTER REPORT,SETUP MARGIN,HOLD MARGIN,ESTIMATE,ACCESS PIN LISTS,CLOCK SLEW,BALANCE,LAST ROUND)
eco_run = $(call orfs,kolda_lsu) FLOW_VARIANT=$(1) NUM_CORES=8 KOLDA_ECO_BASE=$(LSU_WORK_RESULTS)/$(2) \
	KOLDA_ECO_BASE_DRC=$(3) KOLDA_ECO_SETUP_MARGIN=$(4) HOLD_SLACK_MARGIN=$(5) KOLDA_ECO_ESTIMATE=$(6) \
	KOLDA_ECO_ACCESS_SEED="$(7)" KOLDA_ECO_CLOCK_SLEW=$(8) KOLDA_ECO_BALANCE=$(9) KOLDA_ECO_LAST=$(10)

# $(call eco_round,VARIANT,BASE VARIANT,BASE'S ROUTER REPORT,SETUP MARGIN,HOLD MARGIN,ESTIMATE,ACCESS PIN LISTS,CLOCK SLEW,BALANCE,LAST ROUND)
define eco_round
	if [ ! -f $(LSU_WORK_RESULTS)/$(1)/6_final.gds ]; then \
		mkdir -p $(LSU_WORK_RESULTS)/$(1) && rm -f $(LSU_WORK_RESULTS)/$(1)/6_1_fill.* && \
		: > $(LSU_WORK_RESULTS)/$(1)/eco_access_pins.txt && \
		$(call eco_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(10)) KOLDA_ECO_SPEF=$(LSU_SIGNOFF_SPEF) RUN_SCRIPT=$(ROOT)/flow/kolda_lsu/eco.tcl \
			RUN_LOG_NAME_STEM=7_1_eco_edit run && \
		for round in 1 2 3 4 5 6; do \
			$(call eco_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(10)) RUN_SCRIPT=$(ROOT)/flow/kolda_lsu/eco_route.tcl RUN_LOG_NAME_STEM=7_2_eco_route_$$round run && break; \
			pin=$$(grep -o 'DRT-1231\] Pin [^ ]*' $(LSU_WORK_LOGS)/$(1)/7_2_eco_route_$$round.log | tail -1 | cut -d' ' -f3); \
			if [ -z "$$pin" ] || grep -qxF "$$pin" $(LSU_WORK_RESULTS)/$(1)/eco_access_pins.txt 2>/dev/null; then exit 1; fi; \
			echo "$$pin" >> $(LSU_WORK_RESULTS)/$(1)/eco_access_pins.txt; \
		done && \
		test -f $(LSU_WORK_RESULTS)/$(1)/6_1_fill.odb && \
		cp $(LSU_WORK_RESULTS)/$(1)/6_1_fill.sdc $(LSU_WORK_RESULTS)/$(1)/6_final.sdc && \
		$(call orfs,kolda_lsu) FLOW_VARIANT=$(1) do-6_report do-gds && \
		pids=""; \
		for mode in func shift; do \
			for corner in slow fast; do \
				for label in before after; do \
					if [ $$label = before ]; then folder=$(LSU_WORK_RESULTS)/$(2); else folder=$(LSU_WORK_RESULTS)/$(1); fi; \
					$(eco_timing) FLOW_VARIANT=$(1) KOLDA_ECO_ODB=$$folder/6_final.odb KOLDA_ECO_SPEF=$$folder/6_final.spef \
						KOLDA_ECO_LABEL=$$label KOLDA_MODE=$$mode CORNERS=$$corner \
						RUN_LOG_NAME_STEM=7_3_eco_$${label}_$${mode}_$$corner run > /dev/null & pids="$$pids $$!"; \
				done; \
			done; \
		done; \
		for pid in $$pids; do wait $$pid || exit 1; done; \
		summary=$(LSU_WORK_REPORTS)/$(1)/eco_summary.txt; mkdir -p $(LSU_WORK_REPORTS)/$(1); \
		grep -h -e '^eco: [0-9]* cells added' -e '^eco: added ' -e '^eco: [0-9]* slew nets split' -e '^slice_hold: [0-9]* delay cells' \
			-e '^scan_hold: ' -e '^eco: [0-9]* nets changed' -e '^eco: [0-9]* nets without wires, ' $(LSU_WORK_LOGS)/$(1)/7_1_eco_edit.log > $$summary && \
		grep -H -e 'DRT-1231' -e '^eco: .*nets without wires go to the router' -e '^eco: router done' \
			$(LSU_WORK_LOGS)/$(1)/7_2_eco_route_*.log >> $$summary && \
		grep -h -e '^eco timing' -e '^eco electrical' $(LSU_WORK_LOGS)/$(1)/7_3_eco_*.log >> $$summary && \
		cat $$summary; \
	fi
endef

# The ECO's closing step (variant eco_swap, from eco_b): the clock pins over
# the threshold at the typical corner, in each mode (eco_clock_slew.tcl, a
# session a mode), then SLVT twins for their drivers and for the cells of
# paths within the setup guard, and repeaters on the slowest wires of the
# paths still within it (eco_swap.tcl); the router runs only where a
# repeater went in (eco_route.tcl, as in the rounds, with the rounds' access
# pins). Then the flow's final report and GDS, and the timing before and after in each
# mode at the slow and fast corners, with the clock slew after at the typical
# one. Its guards are in flow/kolda_lsu/eco_swap.mk, which the closing step's
# hash takes in.
include $(ROOT)/flow/kolda_lsu/eco_swap.mk

SWAP_RESULTS = $(LSU_WORK_RESULTS)/eco_swap
eco_clock_slew = $(call orfs,kolda_lsu) NUM_CORES=1 RUN_SCRIPT=$(ROOT)/flow/kolda_lsu/eco_clock_slew.tcl FLOW_VARIANT=eco_swap \
	CORNERS=typ KOLDA_CLOCK_SLEW_THRESHOLD=$(ECO_SWAP_CLOCK_SLEW)

define eco_swap_step
	if [ ! -f $(SWAP_RESULTS)/6_final.gds ]; then \
		rm -rf $(SWAP_RESULTS) && mkdir -p $(SWAP_RESULTS) || exit 1; \
		pids=""; \
		for mode in func shift; do \
			$(eco_clock_slew) KOLDA_ECO_ODB=$(LSU_WORK_RESULTS)/eco_b/6_final.odb KOLDA_ECO_SPEF=$(LSU_WORK_RESULTS)/eco_b/6_final.spef \
				KOLDA_ECO_LABEL=before KOLDA_MODE=$$mode KOLDA_CLOCK_SLEW_LIST=$(SWAP_RESULTS)/clock_slew_before_$$mode.txt \
				RUN_LOG_NAME_STEM=7_4_clock_slew_before_$$mode run > /dev/null & pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || exit 1; done; \
		cat $(SWAP_RESULTS)/clock_slew_before_func.txt $(SWAP_RESULTS)/clock_slew_before_shift.txt \
			> $(SWAP_RESULTS)/clock_slew_before.txt || exit 1; \
		$(call orfs,kolda_lsu) FLOW_VARIANT=eco_swap NUM_CORES=4 KOLDA_ECO_BASE=$(LSU_WORK_RESULTS)/eco_b \
			KOLDA_SWAP_SETUP_GUARD=$(ECO_SWAP_SETUP_GUARD) KOLDA_SWAP_HOLD_GUARD=$(ECO_SWAP_HOLD_GUARD) \
			KOLDA_SWAP_REPEATER_DELAY=$(ECO_SWAP_REPEATER_DELAY) KOLDA_SWAP_REPEATER_SPAN=$(ECO_SWAP_REPEATER_SPAN) \
			KOLDA_SWAP_OUTPUT_HOLD_LIMIT=$(ECO_SWAP_OUTPUT_HOLD_LIMIT) KOLDA_SWAP_OUTPUT_HOLD_CELLS=$(ECO_SWAP_OUTPUT_HOLD_CELLS) \
			KOLDA_CLOCK_SLEW_LIST=$(SWAP_RESULTS)/clock_slew_before.txt \
			RUN_SCRIPT=$(ROOT)/flow/kolda_lsu/eco_swap.tcl RUN_LOG_NAME_STEM=7_5_eco_swap run || exit 1; \
		if [ -f $(SWAP_RESULTS)/eco_edited.odb ]; then \
			: > $(SWAP_RESULTS)/eco_access_pins.txt; \
			for round in 1 2 3 4 5 6; do \
				$(call orfs,kolda_lsu) FLOW_VARIANT=eco_swap NUM_CORES=8 KOLDA_ECO_BASE=$(LSU_WORK_RESULTS)/eco_b \
					KOLDA_ECO_ACCESS_SEED="$(ECO_B_ACCESS) $(LSU_WORK_RESULTS)/eco_b/eco_access_pins.txt" \
					RUN_SCRIPT=$(ROOT)/flow/kolda_lsu/eco_route.tcl RUN_LOG_NAME_STEM=7_5_eco_route_$$round run && break; \
				pin=$$(grep -o 'DRT-1231\] Pin [^ ]*' $(LSU_WORK_LOGS)/eco_swap/7_5_eco_route_$$round.log | tail -1 | cut -d' ' -f3); \
				if [ -z "$$pin" ] || grep -qxF "$$pin" $(SWAP_RESULTS)/eco_access_pins.txt; then exit 1; fi; \
				echo "$$pin" >> $(SWAP_RESULTS)/eco_access_pins.txt; \
			done; \
		fi; \
		test -f $(SWAP_RESULTS)/6_1_fill.odb || exit 1; \
		cp $(LSU_WORK_RESULTS)/eco_b/6_1_fill.sdc $(SWAP_RESULTS)/6_1_fill.sdc || exit 1; \
		cp $(SWAP_RESULTS)/6_1_fill.sdc $(SWAP_RESULTS)/6_final.sdc || exit 1; \
		$(call orfs,kolda_lsu) FLOW_VARIANT=eco_swap do-6_report do-gds || exit 1; \
		pids=""; \
		for mode in func shift; do \
			for corner in slow fast; do \
				for label in before after; do \
					if [ $$label = before ]; then folder=$(LSU_WORK_RESULTS)/eco_b; else folder=$(SWAP_RESULTS); fi; \
					$(eco_timing) FLOW_VARIANT=eco_swap KOLDA_ECO_ODB=$$folder/6_final.odb KOLDA_ECO_SPEF=$$folder/6_final.spef \
						KOLDA_ECO_LABEL=$$label KOLDA_MODE=$$mode CORNERS=$$corner \
						RUN_LOG_NAME_STEM=7_6_eco_$${label}_$${mode}_$$corner run > /dev/null & pids="$$pids $$!"; \
				done; \
			done; \
			$(eco_clock_slew) KOLDA_ECO_ODB=$(SWAP_RESULTS)/6_final.odb KOLDA_ECO_SPEF=$(SWAP_RESULTS)/6_final.spef \
				KOLDA_ECO_LABEL=after KOLDA_MODE=$$mode KOLDA_CLOCK_SLEW_LIST=$(SWAP_RESULTS)/clock_slew_after_$$mode.txt \
				RUN_LOG_NAME_STEM=7_7_clock_slew_after_$$mode run > /dev/null & pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || exit 1; done; \
		summary=$(LSU_WORK_REPORTS)/eco_swap/eco_summary.txt; mkdir -p $(LSU_WORK_REPORTS)/eco_swap; \
		grep -h -e '^eco_swap: [0-9]' -e '^eco_swap: .* round ' -e '; left$$' -e '^eco_swap: .* repeater ' \
			-e '^slice_output_hold: .*(' -e '^eco_swap: [0-9]* delay cells' \
			$(LSU_WORK_LOGS)/eco_swap/7_5_eco_swap.log > $$summary && \
		{ grep -H -e 'DRT-1231' -e '^eco: router done' $(LSU_WORK_LOGS)/eco_swap/7_5_eco_route_*.log >> $$summary || true; } && \
		grep -h -e '^eco timing' -e '^eco electrical' -e '^eco clock slew' $(LSU_WORK_LOGS)/eco_swap/7_4_*.log \
			$(LSU_WORK_LOGS)/eco_swap/7_5_eco_swap.log $(LSU_WORK_LOGS)/eco_swap/7_6_*.log \
			$(LSU_WORK_LOGS)/eco_swap/7_7_*.log >> $$summary || exit 1; \
		cat $$summary; \
	fi
endef

lsu-eco: lsu-final
	$(call stages,check,kolda_lsu)
	$(call eco_round,eco_a,base,$(LSU_WORK_REPORTS)/base/5_route_drc.rpt,$(ECO_A_SETUP_MARGIN),$(ECO_A_HOLD_MARGIN),$(ECO_A_ESTIMATE),$(ECO_A_ACCESS),$(ECO_A_CLOCK_SLEW),$(ECO_A_BALANCE),$(ECO_A_LAST))
	$(call eco_round,eco_b,eco_a,$(LSU_WORK_REPORTS)/eco_a/eco_route_drc.rpt,$(ECO_B_SETUP_MARGIN),$(ECO_B_HOLD_MARGIN),$(ECO_B_ESTIMATE),$(ECO_B_ACCESS),$(ECO_B_CLOCK_SLEW),$(ECO_B_BALANCE),$(ECO_B_LAST))
	$(eco_swap_step)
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

# clock figures of the top at each corner, one session a corner: after the
# tree by default, or the routed top with CLOCK_DB and CLOCK_SPEF_DIR (the
# sign-off's parasitics folder, SS.spef, TT.spef and FF.spef)
CLOCK_DB ?= $(LSU_RESULTS)/4_cts.odb
CLOCK_SPEF_DIR ?=
CLOCK_REPORT ?= $(WORK_ROOT)/kolda_lsu/reports/asap7/kolda_lsu/base/clock_report.txt

lsu-clock-report:
	rm -f $(CLOCK_REPORT)
	for corner in slow:SS typ:TT fast:FF; do \
		name=$${corner%%:*}; spef=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$${corner##*:}.spef); \
		$(call orfs,kolda_lsu) RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl CORNERS=$$name KOLDA_CLOCK_DB=$(CLOCK_DB) \
			KOLDA_CLOCK_SPEF=$$spef RUN_LOG_NAME_STEM=clock_report_$$name run > $(CLOCK_REPORT).$$name.log 2>&1 || exit 1; \
		grep '^clock_report' $(CLOCK_REPORT).$$name.log >> $(CLOCK_REPORT) || exit 1; \
	done
	cat $(CLOCK_REPORT)

# layout pictures from the build databases: the cells by unit as the routed
# database places them (with the clock tree and the hold cells), the routed
# wiring from the GDS, and the top's congestion at global route; the files in
# between go to PICTURE_ROOT
PICTURE_ROOT ?= $(WORK_ROOT)/pictures

slice-image: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(PICTURE_ROOT)/kolda_slice
	openroad -python -exit $(ROOT)/flow/common/layout_dump.py $< $(PICTURE_ROOT)/kolda_slice/cells.json
	klayout -zz -r $(ROOT)/flow/common/layout_image.py -rd shapes=$(PICTURE_ROOT)/kolda_slice/cells.json \
		-rd png=$(ROOT)/runs/kolda_slice_placed.png -rd height=880

lsu-image: $(LSU_RESULTS)/6_final.odb
	mkdir -p $(PICTURE_ROOT)/kolda_lsu
	openroad -python -exit $(ROOT)/flow/common/layout_dump.py $< $(PICTURE_ROOT)/kolda_lsu/cells.json
	klayout -zz -r $(ROOT)/flow/common/layout_image.py -rd shapes=$(PICTURE_ROOT)/kolda_lsu/cells.json \
		-rd png=$(ROOT)/runs/kolda_lsu_placed.png -rd height=900

slice-image-routed: $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(PICTURE_ROOT)/kolda_slice
	openroad -python -exit $(ROOT)/flow/common/layout_dump.py $(SLICE_RESULTS)/6_final.odb \
		$(PICTURE_ROOT)/kolda_slice/cells.json
	klayout -zz -r $(ROOT)/flow/common/gds_image.py -rd gds=$< -rd shapes=$(PICTURE_ROOT)/kolda_slice/cells.json \
		-rd png=$(ROOT)/runs/kolda_slice_routed.png -rd height=640

lsu-image-routed: $(LSU_RESULTS)/6_final.gds $(LSU_RESULTS)/6_final.odb
	mkdir -p $(PICTURE_ROOT)/kolda_lsu
	openroad -python -exit $(ROOT)/flow/common/layout_dump.py $(LSU_RESULTS)/6_final.odb \
		$(PICTURE_ROOT)/kolda_lsu/cells.json
	klayout -zz -r $(ROOT)/flow/common/gds_image.py -rd gds=$< -rd shapes=$(PICTURE_ROOT)/kolda_lsu/cells.json \
		-rd png=$(ROOT)/runs/kolda_lsu_routed.png -rd height=640

.PHONY: lsu-congestion
lsu-congestion: $(LSU_RESULTS)/5_1_grt.odb
	mkdir -p $(PICTURE_ROOT)/kolda_lsu
	KOLDA_GRT_DB=$< KOLDA_BLOCKAGE_DB=$(PICTURE_ROOT)/kolda_lsu/blockage.odb \
		openroad -no_init -exit $(ROOT)/flow/common/congestion_blockage.tcl
	openroad -python -exit $(ROOT)/flow/common/congestion_dump.py $< $(PICTURE_ROOT)/kolda_lsu/blockage.odb \
		$(PICTURE_ROOT)/kolda_lsu/congestion.npz
	klayout -zz -r $(ROOT)/flow/common/congestion_image.py -rd congestion=$(PICTURE_ROOT)/kolda_lsu/congestion.npz \
		-rd png=$(ROOT)/runs/kolda_lsu_congestion.png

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
