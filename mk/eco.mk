# Timing ECO on the routed top

# The ECO reads the route stage's 5_route.odb and .sdc and never writes them,
# so the route stage's result stays its own. It writes 5_4_eco.odb and .sdc,
# renamed into place only once routing is clean, and removes both before it
# starts, so a failed run leaves neither. The finish stage takes 5_4_eco in
# place of 5_route and lists the eco stamp among its inputs.
TOP_ECO_SOURCE = 5_route
TOP_ECO_RESULT = 5_4_eco
TOP_ECO_SDC ?= $(TOP_ROOT)/constraints/llr_top/flow.sdc
TOP_ECO_FUNCTION_MODE ?= 1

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
	cd $(TOP_RESULTS) && sha256sum $(TOP_ECO_SOURCE).odb $(TOP_ECO_SOURCE).sdc; \
	$(call top_section,Timing repair|Routing); \
	cat $(addprefix $(TOP_FLOW)/,eco.tcl route_before.tcl cts_legalize.tcl fences.tcl geometry.tcl) $(TOP_ECO_SDC); \
	echo "$(TOP_ECO_FUNCTION_MODE) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_ROUTE_ITERATIONS) $(TOP_ECO_ROUTE_ATTEMPTS)" \
		"threads $(TOP_ECO_THREADS) $(FLOW_DONT_USE) $(FLOW_HOME)"

TOP_ECO_BUILD = rm -f $(TOP_RESULTS)/$(TOP_ECO_RESULT).odb $(TOP_RESULTS)/$(TOP_ECO_RESULT).sdc && \
	$(TOP_ORFS_TREE) FLOW_THREADS=$(TOP_ECO_THREADS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl \
		RUN_LOG_NAME_STEM=$(TOP_ECO_RESULT) ECO_SOURCE=$(TOP_ECO_SOURCE) ECO_RESULT=$(TOP_ECO_RESULT) \
		ECO_SDC=$(TOP_ECO_SDC) ECO_FUNCTION_MODE=$(TOP_ECO_FUNCTION_MODE) \
		ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
		ECO_ROUTE_ATTEMPTS=$(TOP_ECO_ROUTE_ATTEMPTS) && \
	test -f $(TOP_RESULTS)/$(TOP_ECO_RESULT).odb && test -f $(TOP_RESULTS)/$(TOP_ECO_RESULT).sdc

top_eco_stage = $(call top_run,eco,$(TOP_ECO_INPUTS),$(TOP_ECO_BUILD),$(TOP_RESULTS)/$(TOP_ECO_RESULT).odb)

.PHONY: top-eco
top-eco: top-route
	$(top_eco_stage)
