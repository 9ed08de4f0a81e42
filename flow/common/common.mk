export PLATFORM = asap7
export KOLDA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KOLDA_FLOW = $(KOLDA_ROOT)/flow

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1176

# timing corners, with the macros' typical views in both
SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) \
                        $(MACRO_LIBS) $(SLOW_PARTITION_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) \
                        $(MACRO_LIBS) $(FAST_PARTITION_LIBS)
# for the slice's typical view only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(TC_NLDM_LIB_FILES_T)) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SLOW_PARTITION_LIBS)
export ADDITIONAL_LEFS = $(SLVT_LEF) $(MACRO_LEFS) $(PARTITION_LEFS)
export ADDITIONAL_GDS = $(SLVT_GDS)
export GDS_ALLOW_EMPTY = fake.*
# fill of both Vts, since repair swaps some cells to SLVT
export FILL_CELLS = $(foreach vt,L SL,$(addsuffix $(vt),$(FILL_CELLS_T)))

# Repair keeps slew and load 20% inside Liberty's limits. On estimated wires
# the first routed slice came out clean, and with extracted ones at the slow
# corner 134 pins of fifteen-load nets were up to 18% over.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# floorplan and placement
export TAPCELL_TCL = $(KOLDA_FLOW)/common/tapcell.tcl
export POST_FLOORPLAN_TCL = $(KOLDA_FLOW)/common/scan_insert.tcl
export POST_DETAIL_PLACE_TCL = $(KOLDA_FLOW)/common/post_place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(KOLDA_FLOW)/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(KOLDA_FLOW)/common/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# runs
export NUM_CORES = 8
