# troilite_mts: the top, with the partitions as blocks
export DESIGN_NAME = troilite_mts
export DESIGN_NICKNAME = troilite_mts
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/troilite_mts.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/troilite_mts.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Macros, partitions and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PART_VIEWS)/mts_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_VIEWS)/mts_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_VIEWS)/mts_part_fast.lib

# Floorplan
include $(PROJECT_ROOT)/flow/troilite_mts/outline.mk
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/troilite_mts/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/troilite_mts/pdn.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/troilite_mts/pins.tcl

# Placement and scan
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/troilite_mts/place_syncs.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS = {scan_in[16] scan_out[16] clk} {scan_in[17] scan_out[17] clk} \
                     {scan_in[18] scan_out[18] clk} {scan_in[19] scan_out[19] pclk}
export SCAN_NOT_LAST = *stage_q\[0\]*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/troilite_mts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_FROM_GATES = 1
export HOLD_SLACK_MARGIN = 6

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/troilite_mts/grt.tcl

# Gate to detailed routing, and the ECO's trigger, in ps. The routed top gets a setup repair
# below 10 ps, where the flow's extraction and the sign-off's have differed by a few ps.
export ROUTE_GATE_SETUP = -25
export ROUTE_GATE_HOLD = -5
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5

# Final report and GDS
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/troilite_mts/final_rc.tcl
export ADDITIONAL_GDS = $(PART_BUILD)/final/mts_part.gds
