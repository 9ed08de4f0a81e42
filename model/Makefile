RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
BUILD ?= $(abspath $(CURDIR)/../build/model)
MODEL := $(CURDIR)

DESIGN := messages pipeline

# the message model stops in its drained state, so its liveness property stands in for the deadlock check
messages_deadlock := off
pipeline_deadlock := stuck

# variant: source, constant, value, expected failure
VARIANTS := messages_l2_untouched messages_l2_credits_only \
            pipeline_wake_on_fill pipeline_reserve pipeline_no_forward pipeline_invalidate_early

messages_l2_untouched := messages L2_RESET 0
messages_l2_untouched_expect := invariant "credits within the fill buffer" failed
messages_l2_credits_only := messages L2_RESET 1
messages_l2_credits_only_expect := fill beat written to the line of its entry
pipeline_wake_on_fill := pipeline WAKE_ON_FREE 0
pipeline_wake_on_fill_expect := liveness property "every group written back" violated
pipeline_reserve := pipeline OVERFLOW_BUFFER 0
pipeline_reserve_expect := cover "hit while every CAM entry is live" not hit
pipeline_no_forward := pipeline FORWARD_TAG_WRITE 0
pipeline_no_forward_expect := invariant "one live entry a line" failed
pipeline_invalidate_early := pipeline INVALIDATE_WAITS 0
pipeline_invalidate_early_expect := invariant "way of a filling entry tagged pending with its line" failed

# the R4 variant also trips the stale-beat check on traces of equal length, so it
# collects every error to show the one that writes another line's data
messages_l2_credits_only_errors := 1000

.PHONY: all design variants clean $(DESIGN) $(VARIANTS)

all: design variants

design: $(DESIGN)

variants: $(VARIANTS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(MODEL)/%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $($*_deadlock) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(DESIGN): %: $(BUILD)/%
	cd $(BUILD) && /usr/bin/time -f "elapsed %e s" ./$* > $*.log 2>&1; \
	status=$$?; \
	grep -E "states, .* rules fired|elapsed|cover .* hit" $*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $*.log; then \
	  echo "FAIL $*: see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "PASS $*"

$(VARIANTS): | $(BUILD)
	set -- $($@); \
	sed "s/^  $$2 : [0-9]*;/  $$2 : $$3;/" $(MODEL)/$$1.m > $(BUILD)/$@.m; \
	grep -q "^  $$2 : $$3;" $(BUILD)/$@.m || { echo "FAIL $@: constant $$2 not set"; exit 1; }
	$(RUMUR) --threads $(THREADS) --deadlock-detection $($(firstword $($@))_deadlock) \
	  --max-errors $(or $($@_errors),1) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	cd $(BUILD) && /usr/bin/time -f "elapsed %e s" ./$@ > $@.log 2>&1; \
	status=$$?; \
	grep -E "states, .* rules fired|elapsed" $@.log; \
	if [ $$status -eq 0 ] && grep -q "No error found" $@.log; then \
	  echo "FAIL $@: expected to fail, passed"; exit 1; \
	fi; \
	if ! grep -qF '$($@_expect)' $@.log; then \
	  echo "FAIL $@: failed without '$($@_expect)'"; exit 1; \
	fi; \
	echo "PASS $@ (fails as expected: $($@_expect))"

clean:
	rm -rf $(BUILD)
