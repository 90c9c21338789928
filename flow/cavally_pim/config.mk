export PLATFORM = asap7
export DESIGN_NAME = cavally_pim
export DESIGN_NICKNAME = cavally_pim

export BLOCK_DIR = $(PROJECT_DIR)/flow/cavally_pim
export COMMON_DIR = $(PROJECT_DIR)/flow/common
PART_DIR = $(WORK_HOME)/results/asap7/pim_part/base

# sources: synthesis keeps pim_part a black box, which the partition's abstract fills from the floorplan on
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/part/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v))
export SYNTH_BLACKBOXES = pim_part
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(SDC_DIR)/cavally_pim.sdc
export FLOW_SDC = $(SDC_FILE)

# window SRAMs from the platform, partitions from their own run
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PART_DIR)/pim_part.lef
export ADDITIONAL_GDS = $(PART_DIR)/6_final.gds
# the register files only let synthesis read the black box's RTL
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# cells: flops and clock buffers take the first flavour
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PART_DIR)/pim_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PART_DIR)/pim_part_fast.lib

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1017.253

# floorplan: the die follows from the partition's abstract, see plan.tcl
export DIE_AREA := $(shell tclsh $(BLOCK_DIR)/plan.tcl die $(PART_DIR)/pim_part.lef)
export CORE_AREA := $(shell tclsh $(BLOCK_DIR)/plan.tcl core $(PART_DIR)/pim_part.lef)
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# placement: chains stitched after the first placement, setup repaired after legalization
# a density of 0.35 spread the channel's logic but made global routing worse (runs/11)
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl

# clock tree: the plan's trunks and partition trees by script, SLVT BUFx12f in the builder's trees,
# register files hung on the register tree, timing repair against the constraints read again after
# the tree. With BUFx8 and BUFx4f also on the list, the builder drove ten leaf buffers of the west
# sample tree from one BUFx8 at 72 ps of slew; with BUFx12f alone the top's registers came 9 to 15 ps
# earlier at the tree step, at the same skew (record 24's trials; tighter sink clusters of 15 sinks
# and 25 um raised the sample skew from 72 to 89 ps)
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
# the builder makes only the trees of the top's own registers; the trunks and the partitions' trees
# come from clock_plan.tcl, and clock_balance.tcl pads their roots after the tree
# pre_cts.tcl adds the roots (-clk_nets) that the plan made
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}
export CLOCK_BALANCE_TCL = $(BLOCK_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl

# timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# global route goes on with overflow left, so that detailed routing and the congestion report show
# where the channels run short (the report: reports/.../congestion.rpt)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
