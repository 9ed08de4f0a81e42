include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CI synthesizes the top before the slice has views, so the slice is read from
# its RTL as a black box with its ports only. Its data macro's Liberty is read
# so that the slice's RTL elaborates.
export VERILOG_FILES = $(shell python3 $(KOLDA_FLOW)/common/design_files.py $(DESIGN_JSON))
export SYNTH_BLACKBOXES = kolda_slice
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
