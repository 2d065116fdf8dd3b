# Local cleanup of the routed top

# The cleanup reads the route stage's database, SDC and router report and
# never writes them. The database is read as 5_3_fillcell.odb, of which
# 5_route.odb is a copy, because the finish stage reads 5_route.odb and takes
# the cleanup's result only once it is copied there. The cleanup writes
# 5_5_clean.odb and .sdc, renamed into place only once routing is clean, and
# removes both before it starts, so a failed run leaves neither. A route result
# without violations passes through unchanged.
TOP_CLEAN_SOURCE ?= 5_3_fillcell
TOP_CLEAN_SOURCE_SDC ?= 5_route
TOP_CLEAN_RESULT = 5_5_clean
TOP_CLEAN_REPORT = $(subst /results/,/reports/,$(TOP_RESULTS))/5_route_drc.rpt
TOP_CLEAN_SDC ?= $(TOP_ROOT)/constraints/llr_top/flow.sdc
TOP_CLEAN_FUNCTION_MODE ?= 1

# Windows and legalization
# Each cluster of violations gets a window grown by TOP_CLEAN_MARGIN um. The
# cells in a window get TOP_CLEAN_PADDING more sites on each side, and every
# cell beyond TOP_CLEAN_RING um of the windows stays in place. On the packer's
# square, 2 sites took the fullest 5 um square from 97% to 79% with a largest
# move of 8.7 um (run fourth_pass), inside the displacement limit in um.
TOP_CLEAN_MARGIN ?= 5
TOP_CLEAN_PADDING ?= 2
TOP_CLEAN_RING ?= 14
TOP_CLEAN_DISPLACEMENT ?= 20 10

# Nets with a wire in a window or over a moved cell are routed again when they
# have at most TOP_CLEAN_NET_PINS pins. TOP_CLEAN_WINDOWS may name a file of
# boxes in um that stands in for the router's report, for a test on a clean
# database.
TOP_CLEAN_NET_PINS ?= 16
TOP_CLEAN_WINDOWS ?=

TOP_CLEAN_ROUTE_ITERATIONS ?= 16
TOP_CLEAN_ROUTE_ATTEMPTS ?= 3
TOP_CLEAN_THREADS ?= $(TOP_ROUTE_THREADS)

TOP_CLEAN_INPUTS = cat $(TOP_STAMPS)/route; \
	cd $(TOP_RESULTS) && sha256sum $(TOP_CLEAN_SOURCE).odb $(TOP_CLEAN_SOURCE_SDC).sdc; \
	sha256sum $(TOP_CLEAN_REPORT) $(abspath $(TOP_CLEAN_WINDOWS)); \
	$(call top_section,Timing repair|Routing); \
	cat $(addprefix $(TOP_FLOW)/,route_clean.tcl route_before.tcl cts_legalize.tcl fences.tcl geometry.tcl) $(TOP_CLEAN_SDC); \
	echo "$(TOP_CLEAN_FUNCTION_MODE) $(TOP_CLEAN_MARGIN) $(TOP_CLEAN_PADDING) $(TOP_CLEAN_RING)" \
		"$(TOP_CLEAN_DISPLACEMENT) $(TOP_CLEAN_NET_PINS) $(TOP_CLEAN_WINDOWS)" \
		"$(TOP_CLEAN_ROUTE_ITERATIONS) $(TOP_CLEAN_ROUTE_ATTEMPTS)" \
		"threads $(TOP_CLEAN_THREADS) $(FLOW_DONT_USE) $(FLOW_HOME)"

TOP_CLEAN_BUILD = rm -f $(TOP_RESULTS)/$(TOP_CLEAN_RESULT).odb $(TOP_RESULTS)/$(TOP_CLEAN_RESULT).sdc && \
	$(TOP_ORFS_TREE) FLOW_THREADS=$(TOP_CLEAN_THREADS) run RUN_SCRIPT=$(TOP_FLOW)/route_clean.tcl \
		RUN_LOG_NAME_STEM=$(TOP_CLEAN_RESULT) CLEAN_SOURCE=$(TOP_CLEAN_SOURCE) \
		CLEAN_SOURCE_SDC=$(TOP_CLEAN_SOURCE_SDC) CLEAN_REPORT=$(TOP_CLEAN_REPORT) CLEAN_RESULT=$(TOP_CLEAN_RESULT) \
		CLEAN_SDC=$(TOP_CLEAN_SDC) CLEAN_FUNCTION_MODE=$(TOP_CLEAN_FUNCTION_MODE) \
		CLEAN_MARGIN=$(TOP_CLEAN_MARGIN) CLEAN_PADDING=$(TOP_CLEAN_PADDING) CLEAN_RING=$(TOP_CLEAN_RING) \
		CLEAN_DISPLACEMENT='$(TOP_CLEAN_DISPLACEMENT)' CLEAN_NET_PINS=$(TOP_CLEAN_NET_PINS) \
		CLEAN_WINDOWS='$(abspath $(TOP_CLEAN_WINDOWS))' CLEAN_ROUTE_ITERATIONS=$(TOP_CLEAN_ROUTE_ITERATIONS) \
		CLEAN_ROUTE_ATTEMPTS=$(TOP_CLEAN_ROUTE_ATTEMPTS) && \
	test -f $(TOP_RESULTS)/$(TOP_CLEAN_RESULT).odb && test -f $(TOP_RESULTS)/$(TOP_CLEAN_RESULT).sdc

top_clean_stage = $(call top_run,clean,$(TOP_CLEAN_INPUTS),$(TOP_CLEAN_BUILD),$(TOP_RESULTS)/$(TOP_CLEAN_RESULT).odb)

.PHONY: top-clean
top-clean: top-route
	$(top_clean_stage)
