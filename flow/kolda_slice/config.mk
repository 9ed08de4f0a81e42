include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

export DESIGN_NAME = kolda_slice
export DESIGN_NICKNAME = kolda_slice

DESIGN_JSON = $(KOLDA_ROOT)/designs/kolda_slice.json
ifneq ($(wildcard $(DESIGN_JSON)),)
export VERILOG_FILES = $(shell python3 $(KOLDA_FLOW)/common/design_files.py $(DESIGN_JSON))
else
export VERILOG_FILES = $(sort $(wildcard $(KOLDA_ROOT)/rtl/lib/*.sv) $(wildcard $(KOLDA_ROOT)/rtl/slice/*.sv))
endif
export SDC_FILE = $(KOLDA_ROOT)/constraints/kolda_slice.sdc
export KOLDA_SDC = $(SDC_FILE)

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
# The flow needs a sizing of its own before FOOTPRINT_TCL, which then sizes
# the die from the netlist and the macros and makes the floorplan again.
export CORE_UTILIZATION = 46
export FOOTPRINT_TCL = $(KOLDA_FLOW)/kolda_slice/floorplan.tcl
export PDN_TCL = $(KOLDA_FLOW)/kolda_slice/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(KOLDA_FLOW)/common/scan_stitch.tcl
export KOLDA_SCAN_CHAINS = clk {0 1 2 3}

# routing
export PRE_GLOBAL_ROUTE_TCL = $(KOLDA_FLOW)/kolda_slice/trim_straps.tcl
