# mts_part: the hardened partition
export DESIGN_NAME = mts_part
export DESIGN_NICKNAME = mts_part
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PART_BUILD)/synth/mts_part.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mts_part.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Macros and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
include $(PROJECT_ROOT)/flow/mts_part/outline.mk
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/mts_part/floorplan.tcl
export MACRO_ROWS_HALO_X = 6
# Rows stop 4 um above the SRAM row, where the buses turn into the pin channels. With 2 um
# the channel mouths overflowed in global routing.
export MACRO_ROWS_HALO_Y = 4
export PDN_TCL = $(PROJECT_ROOT)/flow/mts_part/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/mts_part/pdn_trim.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/mts_part/pins.tcl
export PLACE_PINS_ARGS = -exclude left:* -exclude right:*

# Placement and scan
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS = {scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} \
                     {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/mts_part/grt.tcl

# Gate to detailed routing, and the ECO's trigger, in ps
export ROUTE_GATE_SETUP = -25
export ROUTE_GATE_HOLD = -5
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5
