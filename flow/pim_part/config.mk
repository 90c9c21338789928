export PLATFORM = asap7
export DESIGN_NAME = pim_part
export DESIGN_NICKNAME = pim_part

export BLOCK_DIR = $(PROJECT_DIR)/flow/pim_part
export COMMON_DIR = $(PROJECT_DIR)/flow/common

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/part/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(SDC_DIR)/pim_part.sdc
export FLOW_SDC = $(SDC_FILE)

# register files from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# cells: flops and clock buffers take the first flavour
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical view is only written for the top's sign-off, which times clocks at TT as well
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1017.253

# floorplan: a 1:2 core at 52% of cells, taps and register files, scan flops counted
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# placement: chains stitched after the first placement, setup repaired after legalization
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl

# clock tree: SLVT buffers of x12 and below, register files hung on the register tree, timing repair
# against the constraints read again after the tree
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl

# timing repair; slew and capacitance repaired with margin, since after routing a BUFx10 driving 68
# loads rose from the estimate to 348 ps against the 320 ps limit
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100
