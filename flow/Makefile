ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The platform sets DONT_USE_CELLS itself, so only make's command line can add
# DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(ROOT)/build/flow/$(1) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-place slice-abstract lsu-synth lsu-floorplan lsu-place clean-slice clean-lsu

slice-synth:
	$(call orfs,kolda_slice) synth

slice-floorplan:
	$(call orfs,kolda_slice) floorplan

slice-place:
	$(call orfs,kolda_slice) place

lsu-synth:
	$(call orfs,kolda_lsu) synth

lsu-floorplan: slice-abstract
	$(call orfs,kolda_lsu) floorplan

lsu-place: slice-abstract
	$(call orfs,kolda_lsu) place

clean-slice:
	rm -rf $(ROOT)/build/flow/kolda_slice

clean-lsu:
	rm -rf $(ROOT)/build/flow/kolda_lsu
