# Top level flow settings

export TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW := $(TOP_ROOT)/flow/llr_top
include $(TOP_ROOT)/flow/common.mk

export DESIGN_NAME = llr_top
export DESIGN_NICKNAME = llr_top

# Partition views
# The flow's generate_abstract writes them from the placed partition, one
# corner a session, into the top's own build folder (mk/flow_top.mk).
CARRIER_VIEWS ?= $(TOP_ROOT)/build/llr_top/carrier
export CARRIER_LEF = $(CARRIER_VIEWS)/llr_carrier.lef
export CARRIER_SLOW_LIB = $(CARRIER_VIEWS)/llr_carrier_slow.lib
export CARRIER_FAST_LIB = $(CARRIER_VIEWS)/llr_carrier_fast.lib

# The flow times the top at the slow corner against the partition's budget view
# (budget_view.tcl), so that its side of every partition port stays within the
# budget. Hold at the fast corner uses the real view; sign-off uses the real
# views throughout.
export CARRIER_BUDGET_LIB = $(CARRIER_VIEWS)/llr_carrier_slow_budget.lib

# From the clock tree on, the slow corner links the real view instead
# (CARRIER_TIMING = real, set by mk/flow_top.mk). The budget view has no clock
# tree delay, so the tree builder would clock each partition pin as late as the
# top's registers, and its arcs count from a partition pin at the mean arrival.
CARRIER_SLOW_TIMING_LIB = $(if $(filter real,$(CARRIER_TIMING)),$(CARRIER_SLOW_LIB),$(CARRIER_BUDGET_LIB))

# Synthesis
# The partition is a black box here and is timed by its own views from the
# floorplan on. Slang still resolves every module below the black box, so the
# partition's RTL and its SRAM's Liberty are read as well.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
                       $(TOP_ROOT)/rtl/carrier/llr_carrier_pkg.sv \
                       $(filter-out %/llr_carrier_pkg.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/carrier/*.sv)))
export SYNTH_BLACKBOXES = llr_carrier
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_blackbox.tcl
export LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Keep every module, however small, so that fences find cells by their
# hierarchical names.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map and Yosys's own ABC pass are left out, as in the partition.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# Macros and their views
# fakeram7_256x256 has only a typical view, so it serves both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(CARRIER_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES += $(CARRIER_SLOW_TIMING_LIB)
export FAST_LIB_FILES += $(CARRIER_FAST_LIB)

# Constraints
# The flow's SDC leaves scan_en and test_mode free, so shift paths get hold repair.
export SDC_FILE = $(TOP_ROOT)/constraints/llr_top/flow.sdc
export TOP_FUNC_SDC = $(TOP_ROOT)/constraints/llr_top/func.sdc
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# Floorplan
# The die, the origins, the keep-out and the fences are derived in geometry.tcl
# from the partition's LEF.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_open.tcl
export MAX_ROUTING_LAYER = M7

# Placement
# The fences are 4 to 35% full. At a density of 0.55 the combiner, the drain
# queue and the packer's east end packed into one round cluster in the spine
# east of the keep-out and in the gap between the banks, where global routing
# overflowed (run first_pass); at 0.42 they spread into the east column.
export PLACE_DENSITY = 0.42
export GPL_TIMING_DRIVEN = 1

# Keep none of the timing-driven placer's buffers. They join no fence, so the
# placer strewed them over the plain channels, up to the die's corners, and
# repair then strung thousands of long-wire buffers across the partitions.
export GPL_KEEP_OVERFLOW = 0

# The routability mode inflated the packer fence's cells by 59% and the placer
# then diverged (GPL-0305), so congestion is left to global routing.
export GPL_ROUTABILITY_DRIVEN = 0
export TOP_SCAN_BUFFER = BUFx2_ASAP7_75t_L
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_before.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_after.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/adopt.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# The detailed placement optimizer moved 95 cells out of their fences, and
# check_placement then failed (DPL-0008), so it stays off.
export ENABLE_DPO = 0

# Timing repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Clock tree
# The tree builder builds the register tree only. cts_after.tcl then hangs the
# banks on it, gives the partitions their own earlier branch, reads the
# constraints again against the built tree and repairs timing.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_before.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# The tree builder is left unaware of obstructions. Aware, it pushed a branch
# buffer off the keep-out to its west side while all ten of its leaves lay
# east of it; unaware, it places the buffer in the keep-out and
# cts_legalize.tcl moves it out toward its leaves. CTS_ARGS replaces the
# flow's own arguments, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_obstruction_aware

# The flow unsets SDC_FILE before the tree's own hook reads the SDC again.
export TOP_FLOW_SDC = $(SDC_FILE)

# Routing
# The keep-out's M1 to M5 blockages come from regions.tcl, and M6 and M7 may
# cross it. route_before.tcl checks them and keeps repair buffers in their
# fences.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_before.tcl

# The flow's repair at this stage is skipped, and route_repair.tcl repairs
# instead, with a legalization after each step.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl

# Finish
# The GDS takes the routed partition's own GDS. The kit has no layout of
# fakeram7_256x256, so its cell stays empty (the platform's GDS_ALLOW_EMPTY).
export CARRIER_GDS = $(TOP_ROOT)/build/llr_carrier/results/asap7/llr_carrier/base/6_final.gds
export ADDITIONAL_GDS = $(CARRIER_GDS)
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_after.tcl
