include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

export DESIGN_NAME = kolda_lsu
export DESIGN_NICKNAME = kolda_lsu

# The slice's RTL stays out: the top reads the slice as a cell of its abstract.
DESIGN_JSON = $(KOLDA_ROOT)/designs/kolda_lsu.json
SLICE_RTL = $(wildcard $(KOLDA_ROOT)/rtl/slice/*.sv) $(KOLDA_ROOT)/rtl/lib/kolda_data_ram.sv
ifneq ($(wildcard $(DESIGN_JSON)),)
export VERILOG_FILES = $(filter-out $(SLICE_RTL),$(shell python3 $(KOLDA_FLOW)/common/design_files.py $(DESIGN_JSON)))
else
export VERILOG_FILES = $(filter-out $(SLICE_RTL),$(sort $(wildcard $(KOLDA_ROOT)/rtl/*/*.sv)))
endif
export SDC_FILE = $(KOLDA_ROOT)/constraints/kolda_lsu.sdc
export KOLDA_SDC = $(SDC_FILE)

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# the slice's abstract: its committed views (views/kolda_slice), which the
# slice's sign-off compares with the ones its own run rebuilds
export KOLDA_SLICE_VIEWS = $(KOLDA_ROOT)/views/kolda_slice
SLICE_VIEWS = $(KOLDA_SLICE_VIEWS)
PARTITION_LEFS = $(wildcard $(SLICE_VIEWS)/kolda_slice.lef)
SLOW_PARTITION_LIBS = $(wildcard $(SLICE_VIEWS)/kolda_slice_slow.lib)
FAST_PARTITION_LIBS = $(wildcard $(SLICE_VIEWS)/kolda_slice_fast.lib)
ADDITIONAL_GDS += $(wildcard $(WORK_HOME)/../kolda_slice/results/asap7/kolda_slice/base/6_final.gds)

# floorplan
# The flow needs a sizing of its own before FOOTPRINT_TCL, which then sizes
# the die from the netlist and the macros and makes the floorplan again.
export CORE_UTILIZATION = 30
export FOOTPRINT_TCL = $(KOLDA_FLOW)/kolda_lsu/floorplan.tcl
export PDN_TCL = $(KOLDA_FLOW)/kolda_lsu/pdn.tcl
export TAPCELL_TCL = $(KOLDA_FLOW)/kolda_lsu/tapcell.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Spread over the whole spine: at 0.60 the lower half was packed full and its
# global route overflowed while the upper half stayed sparse.
export PLACE_DENSITY = 0.45
# Chains and the reset tree go in at the start of the resize step, in a session
# of its own: run right after global placement in that step's session, the
# stitch left the parasitics estimator inconsistent (EST-0104).
export PRE_RESIZE_TCL = $(KOLDA_FLOW)/kolda_lsu/place_hooks.tcl
export KOLDA_SCAN_CHAINS = clk {16 17 18 19} hclk {20}
# each slice chain's length; the spine's segments behind them make up the rest
export KOLDA_SCAN_SLICE_FLOPS = 702

# clock tree
export PRE_CTS_TCL = $(KOLDA_FLOW)/kolda_lsu/pre_cts.tcl
export POST_CTS_TCL = $(KOLDA_FLOW)/kolda_lsu/post_cts.tcl

# routing
# Global routing goes on to detailed routing with the overflow that ten extra
# passes leave, so that the first full pass measures where the top's wiring
# does not fit instead of stopping before it.
export PRE_GLOBAL_ROUTE_TCL = $(KOLDA_FLOW)/kolda_lsu/pre_grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# The grid's M8 and M9 have no resistance in the platform, which stops the
# flow's own drop analysis (PSM-0021). Sign-off measures the drop instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
