# Kolda-LSU build entry points. Every result lands under build/.

SHELL := /bin/bash
LEVELS := kolda_slice kolda_lsu
SIGNOFF_CORES ?= 8

.PHONY: ci test-model bench-signoff early floorplan-check model slice top place signoff clean

# what CI runs (the README's test command)
ci: test-model bench-signoff place-slice early floorplan-check

test-model:
	python3 -m pytest -q model

bench-signoff:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/$$level.bench || exit 1; \
	done

# own bench runs without signoff, for development
bench:
	tb/run.sh $(RUN)

# flow, slice through global placement (CI) and both levels through placement
place-slice:
	flow/ci_place.sh kolda_slice

place:
	flow/ci_place.sh kolda_slice
	flow/ci_place.sh kolda_lsu

early:
	signoff run signoff/kolda_slice.toml --early build/flow/kolda_slice/ci/3_3_place_gp.odb -j $(SIGNOFF_CORES)
	signoff run signoff/kolda_lsu.toml --early $(TOP_EARLY) -j $(SIGNOFF_CORES)

floorplan-check:
	python3 scripts/check_floorplan.py kolda_slice

model:
	$(MAKE) -C model

clean:
	rm -rf build/*
