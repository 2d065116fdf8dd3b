# Carrier partition flow settings

CARRIER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CARRIER_FLOW := $(CARRIER_ROOT)/flow/llr_carrier
include $(CARRIER_ROOT)/flow/common.mk

export DESIGN_NAME = llr_carrier
export DESIGN_NICKNAME = llr_carrier

# Synthesis
# The RTL's own LANES holds unless a trial sets it on make's command line.
export VERILOG_TOP_PARAMS = $(if $(LANES),LANES $(LANES))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(CARRIER_ROOT)/rtl/carrier/*.sv)) \
                       $(CARRIER_ROOT)/rtl/common/llr_clk_gate.sv \
                       $(CARRIER_ROOT)/rtl/common/llr_sram_256x64.sv
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Leave the arithmetic to ABC's speed script, without the stock adder map
# (FAx1, HAxp5) and without Yosys's own ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# Constraints
# The flow's SDC leaves scan_en and test_mode free, so shift paths get hold repair.
export CARRIER_CONSTRAINTS = $(CARRIER_ROOT)/constraints/llr_carrier
export SDC_FILE = $(CARRIER_CONSTRAINTS)/flow.sdc
# The flow unsets SDC_FILE before the tree's own hook reads the SDC again.
export CARRIER_FLOW_SDC = $(SDC_FILE)

# Floorplan
# The outline comes from trial synthesis at LANES = 1: 4,502 um2 of standard
# cells with every flop at its scan area. At 54% these need 8,338 um2, and the
# two macros with their 2 um halos take 2 x 18.72 x 44 = 1,647 um2 of the core.
# A die of about 1.45:1 around a core 1.08 um inside it, on the 0.432 um
# origin grid in x and an even number of rows in y, is 123.12 x 84.78 um.
# make carrier-utilization holds the current netlist within 1 point of 54%.
export DIE_AREA = 0 0 123.12 84.78
export CORE_AREA = 1.08 1.08 122.04 83.7
export FOOTPRINT_TCL = $(CARRIER_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(CARRIER_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CARRIER_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CARRIER_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# M5 power straps, shared by the grid and the pin placement
export CARRIER_STRAP_PITCH = 5.376
export CARRIER_STRAP_OFFSET = 0.3
export CARRIER_STRAP_WIDTH = 0.12
export CARRIER_STRAP_SPACING = 0.072

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CARRIER_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CARRIER_FLOW)/place_repair.tcl
export CARRIER_SCAN_CHAINS = 4
export CARRIER_SCAN_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Timing repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Clock tree
# Timing repair runs in cts_after.tcl, once the constraints are read again
# against the built tree; the window memories join the register tree there.
export PRE_CTS_TCL = $(CARRIER_FLOW)/cts_before.tcl
export POST_CTS_TCL = $(CARRIER_FLOW)/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Registers clocked one tree level early, and tree buffers in front of a
# clock gate's clock pin (see cts_after.tcl)
export CARRIER_CLOCK_EARLY = u_read.solver_half$$_DFF_P_/CLK
export CARRIER_CLOCK_DELAYS = u_solver.u_gate_product.u_icg/CLK:2 u_moments.g_s2[1].u_gate.u_icg/CLK:2 \
	u_moments.g_s4[0].u_gate.u_icg/CLK:1 u_moments.g_s4[1].u_gate.u_icg/CLK:1 \
	u_solver.u_multiplier.u_gate_operand.u_icg/CLK:1

# Routing
# Partitions route on M2 to M6 (MAX_ROUTING_LAYER above); the top keeps M7.
export SKIP_INCREMENTAL_REPAIR = 0

# Finish
