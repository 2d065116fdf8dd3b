# Timing and slew ECO on the routed top

# The ECO reads the route stage's database (5_3_fillcell.odb, of which
# 5_route.odb is a copy until the finish stage overwrites it) with the
# route's SDC (5_1_grt.sdc) and never writes them. Its routing loop unroutes
# the nets of any router violation left, with the small nets next to it, and
# routes them again: on the routed top of run fifth_pass a trial of it cleared
# the route's 11 violations with its own changes in two attempts. It writes
# 5_6_eco.odb and .sdc, renamed into place only once routing is clean, and
# removes both before it starts, so a failed run leaves neither. The finish
# stage takes 5_6_eco by default (TOP_FINAL_FROM in mk/flow_top.mk).
TOP_ECO_SOURCE = 5_3_fillcell
TOP_ECO_SOURCE_SDC = 5_1_grt
TOP_ECO_RESULT = 5_6_eco
TOP_ECO_SDC ?= $(TOP_ROOT)/constraints/llr_top/flow.sdc
TOP_ECO_FUNCTION_MODE ?= 1

# The shift mode's removal check from rst_n into the reset synchronizer,
# which the flow SDC drops (see eco.tcl).
TOP_ECO_SHIFT_REMOVAL ?= 1

# Pins within TOP_ECO_SLEW_MARGIN ps of their slew limit on the extracted
# parasitics get a buffer of TOP_ECO_SLEW_BUFFER (see eco.tcl).
TOP_ECO_SLEW_MARGIN ?= 20
TOP_ECO_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_L

# Each endpoint under TOP_ECO_HOLD_MARGIN ps of hold slack gets a delay cell
# of its own while its setup slack is at least TOP_ECO_HOLD_SETUP_MARGIN ps
# (see eco.tcl). Flat timing read hold inside the top 2.4 ps worse than the
# top's own sign-off (run fifth_pass).
TOP_ECO_HOLD_MARGIN ?= 4
TOP_ECO_HOLD_SETUP_MARGIN ?= 40

# The top's side of each partition input is held within
# TOP_ECO_BUDGET_MARGIN ps of the port budgets that flat timing compares it
# with (see eco.tcl).
TOP_ECO_BUDGETS ?= $(TOP_ROOT)/constraints/llr_carrier/budgets.tcl
TOP_ECO_BUDGET_MARGIN ?= 5

# Repair setup past the limit, because rerouted nets come back longer than
# the resizer estimates them. On the partition the worst setup slack fell from
# +14.5 ps after repair to -8.2 ps after routing that way. 10 ps is a first
# value, until the top has been through the ECO.
TOP_ECO_SETUP_MARGIN ?= 10

# Each detailed_route call stops after TOP_ECO_ROUTE_ITERATIONS passes, and
# the stage calls it at most TOP_ECO_ROUTE_ATTEMPTS times.
TOP_ECO_ROUTE_ITERATIONS ?= 16
TOP_ECO_ROUTE_ATTEMPTS ?= 3
TOP_ECO_THREADS ?= $(TOP_ROUTE_THREADS)

TOP_ECO_INPUTS = cat $(TOP_STAMPS)/route; \
	cd $(TOP_RESULTS) && sha256sum $(TOP_ECO_SOURCE).odb $(TOP_ECO_SOURCE_SDC).sdc; \
	$(call top_section,Timing repair|Routing); \
	cat $(addprefix $(TOP_FLOW)/,eco.tcl eco_route.tcl route_before.tcl cts_legalize.tcl \
		fences.tcl geometry.tcl cts_report.tcl) $(TOP_ECO_SDC) $(TOP_ECO_BUDGETS) \
		$(TOP_CARRIER_VIEWS)/llr_carrier_slow_port_arrival.txt $(TOP_CARRIER_VIEWS)/llr_carrier_fast_port_arrival.txt; \
	echo "$(TOP_ECO_FUNCTION_MODE) $(TOP_ECO_SHIFT_REMOVAL) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_SLEW_BUFFER)" \
		"$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_HOLD_SETUP_MARGIN)" \
		"$(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_ROUTE_ITERATIONS) $(TOP_ECO_ROUTE_ATTEMPTS) $(TOP_ECO_BUDGET_MARGIN)" \
		"threads $(TOP_ECO_THREADS) $(FLOW_DONT_USE) $(FLOW_HOME)"

TOP_ECO_ARGS = ECO_SOURCE=$(TOP_ECO_SOURCE) ECO_SOURCE_SDC=$(TOP_ECO_SOURCE_SDC) ECO_RESULT=$(TOP_ECO_RESULT) \
	ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_HOLD_SETUP_MARGIN=$(TOP_ECO_HOLD_SETUP_MARGIN) \
	ECO_SDC=$(TOP_ECO_SDC) ECO_FUNCTION_MODE=$(TOP_ECO_FUNCTION_MODE) ECO_SHIFT_REMOVAL=$(TOP_ECO_SHIFT_REMOVAL) \
	ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) \
	ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
	ECO_ROUTE_ATTEMPTS=$(TOP_ECO_ROUTE_ATTEMPTS) ECO_BUDGETS=$(TOP_ECO_BUDGETS) ECO_BUDGET_MARGIN=$(TOP_ECO_BUDGET_MARGIN)

TOP_ECO_BUILD = rm -f $(TOP_RESULTS)/$(TOP_ECO_RESULT).odb $(TOP_RESULTS)/$(TOP_ECO_RESULT).sdc && \
	$(TOP_ORFS_TREE) FLOW_THREADS=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl \
		RUN_LOG_NAME_STEM=$(TOP_ECO_RESULT) $(TOP_ECO_ARGS) && \
	test -f $(TOP_RESULTS)/$(TOP_ECO_RESULT).odb && test -f $(TOP_RESULTS)/$(TOP_ECO_RESULT).sdc

top_eco_stage = $(call top_run,eco,$(TOP_ECO_INPUTS),$(TOP_ECO_BUILD),$(TOP_RESULTS)/$(TOP_ECO_RESULT).odb)

# Slew ECO on the timing ECO's result
# Nets that the timing ECO routed again can come back longer: on the top of
# run release_1_1 the scan enable branch into u_bank_ctrl reached 386 ps at
# the far end, against the 320 ps limit, where it had been under the limit
# before. Each net over the limit on a fresh extraction gets a buffer midway
# to its far pins (see eco_slew.tcl), and the stage writes 5_7_slew.odb and
# .sdc, a copy when no pin is over.
TOP_SLEW_RESULT = 5_7_slew
TOP_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_L
TOP_SLEW_INPUTS = cat $(TOP_STAMPS)/eco; \
	cd $(TOP_RESULTS) && sha256sum $(TOP_ECO_RESULT).odb $(TOP_ECO_RESULT).sdc; \
	$(call top_section,Timing repair|Routing); \
	cat $(addprefix $(TOP_FLOW)/,eco_slew.tcl eco_route.tcl route_before.tcl cts_legalize.tcl fences.tcl geometry.tcl) \
		$(TOP_ECO_SDC); \
	echo "$(TOP_SLEW_BUFFER) $(TOP_ECO_ROUTE_ITERATIONS) $(TOP_ECO_ROUTE_ATTEMPTS) threads $(TOP_ECO_THREADS)" \
		"$(FLOW_DONT_USE) $(FLOW_HOME)"
TOP_SLEW_BUILD = rm -f $(TOP_RESULTS)/$(TOP_SLEW_RESULT).odb $(TOP_RESULTS)/$(TOP_SLEW_RESULT).sdc && \
	$(TOP_ORFS_TREE) FLOW_THREADS=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_FLOW)/eco_slew.tcl \
		RUN_LOG_NAME_STEM=$(TOP_SLEW_RESULT) SLEW_SOURCE=$(TOP_ECO_RESULT) SLEW_RESULT=$(TOP_SLEW_RESULT) \
		SLEW_SDC=$(TOP_ECO_SDC) SLEW_BUFFER=$(TOP_SLEW_BUFFER) \
		SLEW_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) SLEW_ROUTE_ATTEMPTS=$(TOP_ECO_ROUTE_ATTEMPTS) && \
	test -f $(TOP_RESULTS)/$(TOP_SLEW_RESULT).odb && test -f $(TOP_RESULTS)/$(TOP_SLEW_RESULT).sdc

.PHONY: top-eco
top-eco: top-route
	$(top_eco_stage)
	$(call top_run,eco-slew,$(TOP_SLEW_INPUTS),$(TOP_SLEW_BUILD),$(TOP_RESULTS)/$(TOP_SLEW_RESULT).odb)
