# Kolda-LSU entry points. Every result lands under build/.

SHELL := /bin/bash
LEVELS := kolda_slice kolda_lsu
SIGNOFF_CORES ?= 4
TOP_RELEASE_CORES ?= 5
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

CI_WORK := build/flow/ci
CI_SLICE_PLACED := $(CI_WORK)/kolda_slice/results/asap7/kolda_slice/base/3_place.odb
CI_TOP_NETLIST := $(CURDIR)/$(CI_WORK)/kolda_lsu/results/asap7/kolda_lsu/base/1_2_yosys.v

.PHONY: ci ci-function ci-layout test-model test-eco bench-signoff coverage-signoff mutants-signoff ci-place early-slice synth-top-ci early-top \
	bench model place route eco signoff release own-checks flat-timing handoff handoff-views clean

# what CI runs (the README's test command): the function checks and the
# layout checks side by side, each printed when it ends
ci:
	$(MAKE) --output-sync=target -j2 ci-function ci-layout

ci-function:
	$(MAKE) -j1 test-model
	$(MAKE) -j1 test-eco
	$(MAKE) -j1 bench-signoff
	$(MAKE) -j1 coverage-signoff
	$(MAKE) -j1 mutants-signoff

# the flow's own make is serial: -j1 keeps the parallel jobs out of it
ci-layout:
	$(MAKE) -j1 ci-place
	$(MAKE) -j1 early-slice
	$(MAKE) -j1 synth-top-ci
	$(MAKE) -j1 early-top

test-model:
	python3 -m pytest -q model

# the ECO's lookup of the pins and ports that the slew report names
test-eco:
	tests/eco/run.sh

bench-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/$$level.bench || exit 1; \
	done

coverage-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/$$level.coverage || exit 1; \
	done

mutants-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/$$level.mutants || exit 1; \
	done

# the slice from a clean folder through placement, with the flow and floorplan checks
ci-place:
	$(MAKE) -f flow/Makefile ci-place

early-slice:
	signoff run signoff/kolda_slice.toml --early $(CI_SLICE_PLACED) -j $(SIGNOFF_CORES) --out build/signoff/kolda_slice.early

# the top's netlist with the slice as a black box, for its early run
synth-top-ci:
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/kolda_lsu/config_ci.mk WORK_HOME=$(CURDIR)/$(CI_WORK)/kolda_lsu \
	  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=8 $(CI_TOP_NETLIST)

early-top:
	signoff run signoff/kolda_lsu.toml --early $(CI_TOP_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff/kolda_lsu.early

# one testbench run in Verilator, outside sign-off
bench:
	tb/run.sh $(RUN)

model:
	$(MAKE) -C model

# both levels through placement, and through routing to GDS
place:
	$(MAKE) -f flow/Makefile lsu-place

route:
	$(MAKE) -f flow/Makefile lsu-final

# the ECO on the routed top, in two rounds (flow variants eco_a and eco_b)
# and a closing step of SLVT twins and repeaters (eco_swap); the closing
# step's database is the top's final one, which sign-off, the own checks,
# flat timing and the hand-off read by default (TOP_VARIANT=eco_swap;
# TOP_VARIANT=base reads the flow's own routed top)
eco:
	$(MAKE) -f flow/Makefile lsu-eco

# every level from a clean checkout to GDS, then sign-off and the own checks;
# every step runs, and the target fails if any of them failed. The slice's
# flow runs beside the top's flow through global routing (the top reads the
# slice's committed views). The top's detailed route starts once the slice's
# has ended, since the two routers together would take over 45 GB, and the
# slice's final stage, views, sign-off and (make release) release run go on
# beside the top's route and ECO. The top's sign-off, which reads the slice's
# verdict, follows, beside the own checks, flat timing and the hand-off
# views; the hand-off check, which compares with the sign-off runs, ends it.
# With SIGNOFF_RELEASE=1 (make release) the top's release run goes
# beside its sign-off run; a release verdict stands only for a level whose own
# run passed. Each run's output goes to build/signoff/LEVEL.log
# (LEVEL.release.log) and is shown when it ends.
FINAL_SLICE := build/flow/kolda_slice/results/asap7/kolda_slice/base/6_final.odb
TOP_VARIANT ?= eco_swap
export TOP_VARIANT
FINAL_TOP := build/flow/kolda_lsu/results/asap7/kolda_lsu/$(TOP_VARIANT)/6_final.odb
TOP_STEP := $(if $(filter base,$(TOP_VARIANT)),route,eco)
TOP_SIGNOFF_CORES ?= 8
SIGNOFF_RELEASE ?= 0

# $(call signoff_run,LEVEL,CORES,MORE ARGUMENTS)
signoff_run = signoff run signoff/$(1).toml -j $(2) $(3)
release_run = $(call signoff_run,$(1),$(2),$(3) --release --out build/signoff/$(1).release) \
	> build/signoff/$(1).release.log 2>&1

signoff:
	mkdir -p build/signoff
	rm -f build/signoff/kolda_slice.routed
	status=0; \
	{ $(MAKE) -f flow/Makefile slice-route && touch build/signoff/kolda_slice.routed && \
	  $(MAKE) -f flow/Makefile slice-abstract; } > build/signoff/kolda_slice.flow.log 2>&1 & slice=$$!; \
	$(MAKE) -f flow/Makefile lsu-grt || status=1; \
	while [ ! -f build/signoff/kolda_slice.routed ] && kill -0 $$slice 2>/dev/null; do sleep 20; done; \
	$(MAKE) -f flow/Makefile lsu-route || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/kolda_slice.flow.log; \
	{ $(call signoff_run,kolda_slice,$(SIGNOFF_CORES)) > build/signoff/kolda_slice.log 2>&1; \
	  if [ $(SIGNOFF_RELEASE) = 1 ]; then $(call release_run,kolda_slice,$(SIGNOFF_CORES)); fi; } & slice=$$!; \
	$(MAKE) $(TOP_STEP) || status=1; \
	wait $$slice; \
	pids=""; \
	if [ $(SIGNOFF_RELEASE) = 1 ]; then \
	  $(call release_run,kolda_lsu,$(TOP_SIGNOFF_CORES),-D variant=$(TOP_VARIANT)) & pids="$$pids $$!"; \
	fi; \
	$(call signoff_run,kolda_lsu,$(TOP_SIGNOFF_CORES),-D variant=$(TOP_VARIANT)) > build/signoff/kolda_lsu.log 2>&1 & \
	pids="$$pids $$!"; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) handoff-views || status=1; \
	for pid in $$pids; do wait $$pid; done; \
	$(MAKE) handoff || status=1; \
	for level in $(LEVELS); do \
	  echo "== sign-off of $$level"; cat build/signoff/$$level.log; \
	  tail -n 1 build/signoff/$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	if [ $(SIGNOFF_RELEASE) = 1 ]; then \
	  for level in $(LEVELS); do \
	    echo "== release run of $$level"; cat build/signoff/$$level.release.log; \
	    if ! tail -n 1 build/signoff/$$level.log | grep -q '^SIGNOFF PASS'; then \
	      echo "release: $$level is not signed off; its release run does not stand"; status=1; \
	    elif ! tail -n 1 build/signoff/$$level.release.log | grep -q '^SIGNOFF PASS'; then \
	      status=1; \
	    fi; \
	  done; \
	fi; \
	exit $$status

# the release: make signoff with sign-off's release runs (SIGNOFF_RELEASE=1);
# the top's two runs at 5 cores each beside the slice's release run at 4
release:
	$(MAKE) signoff SIGNOFF_RELEASE=1 TOP_SIGNOFF_CORES=$(TOP_RELEASE_CORES)

own-checks:
	status=0; \
	tests/four_state/run.sh || status=1; \
	openroad -python -exit scripts/check_floorplan.py --routed kolda_slice $(FINAL_SLICE) || status=1; \
	openroad -python -exit scripts/check_floorplan.py --routed kolda_lsu $(FINAL_TOP) || status=1; \
	tests/scan/run.sh kolda_slice $(FINAL_SLICE) || status=1; \
	tests/scan/run.sh kolda_lsu $(FINAL_TOP) $(FINAL_SLICE) || status=1; \
	KOLDA_CHECK_ODB=$(FINAL_TOP) openroad -no_init -exit tests/scan/lockup_check.tcl || status=1; \
	exit $$status

# both levels' routed netlists timed as one unit, with the slices' pin budgets
flat-timing:
	scripts/flat_timing.sh

# the hand-off views of both levels from their final databases (the top's
# from make eco, or with TOP_VARIANT=base from make route), read back by
# scripts/check_views.py, which compares the handed constraints' port slacks
# with those of each level's sign-off run (build/signoff/LEVEL)
HANDOFF_DIR ?= build/handoff

handoff:
	$(MAKE) -f flow/handoff/handoff.mk HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) TOP_VARIANT=$(TOP_VARIANT)

# the views alone, which need no sign-off run
handoff-views:
	$(MAKE) -f flow/handoff/handoff.mk HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) TOP_VARIANT=$(TOP_VARIANT) views

clean:
	rm -rf build/*
