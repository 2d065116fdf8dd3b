# Flat timing across the hierarchy

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLAT_ROOT)/flow/common.mk

FLAT_OUT ?= $(FLAT_ROOT)/build/flat
FLAT_THREADS ?= 3
FLAT_STA = sta -no_init -exit -threads $(FLAT_THREADS)
FLAT_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLAT_THREADS)

# Cell views of each corner, as the platform lists them for the flow
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_cell_libs = $(foreach vt,$(ASAP7_USE_VT),$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,\
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
FLAT_MACRO_LIBS = $(FLAT_LIB_DIR)/fakeram_256x64.lib $(FLAT_LIB_DIR)/fakeram7_256x256.lib
FLAT_LIBS_slow ?= $(call flat_cell_libs,SS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast ?= $(call flat_cell_libs,FF) $(FLAT_MACRO_LIBS)

# Final results of both levels
# The flow extracts one SPEF a level at its single RC corner, and every copy
# of the partition reads the same one unless FLAT_CARRIER_SPEFS names four.
FLAT_CARRIER_RESULTS ?= $(FLAT_ROOT)/build/llr_carrier/results/asap7/llr_carrier/base
FLAT_TOP_RESULTS ?= $(FLAT_ROOT)/build/llr_top/results/asap7/llr_top/base
FLAT_CARRIER_NETLIST ?= $(FLAT_CARRIER_RESULTS)/6_final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_CARRIER_SPEFS ?= $(FLAT_CARRIER_RESULTS)/6_final.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef

# Constraints
# The uncertainties are those of constraints/llr_top/flow.sdc and shift.sdc,
# and the window is the specification's 30 ps around the mean clock arrival.
FLAT_SDC ?= $(FLAT_ROOT)/constraints/llr_top/func.sdc
FLAT_SHIFT_SDC ?= $(FLAT_ROOT)/constraints/llr_top/shift_flat.sdc
flat_sdc_func = $(FLAT_SDC)
flat_sdc_shift = $(FLAT_SHIFT_SDC)
FLAT_BUDGETS ?= $(FLAT_ROOT)/constraints/llr_carrier/budgets.tcl
FLAT_SETUP_UNCERTAINTY = 27
FLAT_HOLD_UNCERTAINTY = 8
FLAT_SKEW_WINDOW = 30

# Write a netlist from the final database where the flow wrote none
flat_netlist = $(if $(wildcard $(1)),$(1),$(FLAT_OUT)/$(2)_final.v)
FLAT_CARRIER_V = $(call flat_netlist,$(FLAT_CARRIER_NETLIST),llr_carrier)
FLAT_TOP_V = $(call flat_netlist,$(FLAT_TOP_NETLIST),llr_top)

$(FLAT_OUT)/llr_carrier_final.v: $(wildcard $(FLAT_CARRIER_RESULTS)/6_final.odb)
	@mkdir -p $(@D)
	@FLAT_DB=$(FLAT_CARRIER_RESULTS)/6_final.odb FLAT_NETLIST=$@ $(FLAT_OPENROAD) $(FLAT_ROOT)/scripts/flat_netlist.tcl

$(FLAT_OUT)/llr_top_final.v: $(wildcard $(FLAT_TOP_RESULTS)/6_final.odb)
	@mkdir -p $(@D)
	@FLAT_DB=$(FLAT_TOP_RESULTS)/6_final.odb FLAT_NETLIST=$@ $(FLAT_OPENROAD) $(FLAT_ROOT)/scripts/flat_netlist.tcl

FLAT_FINAL_ENV = FLAT_CARRIER_NETLIST=$(FLAT_CARRIER_V) FLAT_TOP_NETLIST=$(FLAT_TOP_V) \
	FLAT_CARRIER_SPEFS='$(FLAT_CARRIER_SPEFS)' FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)

# Placed databases for development
# Netlists and placement estimates of both placed levels, with an ideal clock.
# Their reports say DEVELOPMENT RUN and never PASS.
FLAT_PLACED = $(FLAT_OUT)/placed
FLAT_PLACED_CARRIER_DB ?= $(FLAT_CARRIER_RESULTS)/3_place.odb
FLAT_PLACED_TOP_DB ?= $(FLAT_TOP_RESULTS)/3_place.odb

$(FLAT_PLACED)/llr_carrier.spef: $(wildcard $(FLAT_PLACED_CARRIER_DB))
	@mkdir -p $(@D)
	@FLAT_DB=$(FLAT_PLACED_CARRIER_DB) FLAT_NETLIST=$(FLAT_PLACED)/llr_carrier.v FLAT_ESTIMATE_SPEF=$@ \
		FLAT_LIBS='$(FLAT_LIBS_slow)' $(FLAT_OPENROAD) $(FLAT_ROOT)/scripts/flat_netlist.tcl

$(FLAT_PLACED)/llr_top.spef: $(wildcard $(FLAT_PLACED_TOP_DB))
	@mkdir -p $(@D)
	@FLAT_DB=$(FLAT_PLACED_TOP_DB) FLAT_NETLIST=$(FLAT_PLACED)/llr_top.v FLAT_ESTIMATE_SPEF=$@ \
		FLAT_LIBS='$(FLAT_LIBS_slow)' $(FLAT_OPENROAD) $(FLAT_ROOT)/scripts/flat_netlist.tcl

FLAT_PLACED_ENV = FLAT_DEVELOPMENT='placed databases, parasitics estimated from placement' FLAT_IDEAL_CLOCK=1 \
	FLAT_CARRIER_NETLIST=$(FLAT_PLACED)/llr_carrier.v FLAT_TOP_NETLIST=$(FLAT_PLACED)/llr_top.v \
	FLAT_CARRIER_SPEFS=$(FLAT_PLACED)/llr_carrier.spef FLAT_TOP_SPEF=$(FLAT_PLACED)/llr_top.spef

# Run the script at one corner in one mode
# Arguments: corner, mode, report, inputs and any other environment. The log
# keeps the Liberty reader's warnings, which the console leaves out.
flat_run = mkdir -p $(dir $(3)); \
	{ FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS='$(FLAT_LIBS_$(1))' FLAT_REPORT=$(3) \
		FLAT_SDC=$(flat_sdc_$(2)) FLAT_BUDGETS=$(FLAT_BUDGETS) FLAT_SETUP_UNCERTAINTY=$(FLAT_SETUP_UNCERTAINTY) \
		FLAT_HOLD_UNCERTAINTY=$(FLAT_HOLD_UNCERTAINTY) FLAT_SKEW_WINDOW=$(FLAT_SKEW_WINDOW) $(4) \
		$(FLAT_STA) $(FLAT_ROOT)/scripts/flat_timing.tcl; echo $$? > $(basename $(3)).status; } 2>&1 \
		| tee $(basename $(3)).log | grep -v '^Warning 1212'; \
	test "$$(cat $(basename $(3)).status)" = 0

.PHONY: flat-timing flat-timing-placed flat-timing-selftest
flat-timing: $(FLAT_CARRIER_V) $(FLAT_TOP_V)
	@status=0; \
	echo "flat-timing: function mode, slow corner"; \
	( $(call flat_run,slow,func,$(FLAT_OUT)/slow.rpt,$(FLAT_FINAL_ENV)) ) || status=1; \
	echo "flat-timing: function mode, fast corner"; \
	( $(call flat_run,fast,func,$(FLAT_OUT)/fast.rpt,$(FLAT_FINAL_ENV)) ) || status=1; \
	echo "flat-timing: scan shift mode, slow corner"; \
	( $(call flat_run,slow,shift,$(FLAT_OUT)/shift_slow.rpt,$(FLAT_FINAL_ENV)) ) || status=1; \
	echo "flat-timing: scan shift mode, fast corner"; \
	( $(call flat_run,fast,shift,$(FLAT_OUT)/shift_fast.rpt,$(FLAT_FINAL_ENV)) ) || status=1; \
	echo "flat-timing: reports in $(FLAT_OUT): slow.rpt and fast.rpt (function), shift_slow.rpt and shift_fast.rpt (scan shift)"; \
	exit $$status

flat-timing-placed: $(FLAT_PLACED)/llr_carrier.spef $(FLAT_PLACED)/llr_top.spef
	@status=0; \
	for corner in slow fast; do \
		echo "flat-timing-placed: $$corner corner, development run"; \
		if [ $$corner = slow ]; then ( $(call flat_run,slow,func,$(FLAT_PLACED)/slow.rpt,$(FLAT_PLACED_ENV)) ) || status=1; \
		else ( $(call flat_run,fast,func,$(FLAT_PLACED)/fast.rpt,$(FLAT_PLACED_ENV)) ) || status=1; fi; \
	done; \
	exit $$status

# Seeded bad inputs
# Each case breaks one input and must fail with its own message. The cases run
# on the final results, or on the placed databases with FLAT_SELFTEST_ON=place,
# where the skew case can't run because there is no clock tree.
FLAT_SELFTEST_ON ?= final
FLAT_CASES = $(FLAT_ROOT)/tests/cases/flat
FLAT_CASE_OUT = $(FLAT_OUT)/cases
FLAT_CASE_ENV = $(if $(filter place,$(FLAT_SELFTEST_ON)),$(FLAT_PLACED_ENV),$(FLAT_FINAL_ENV))
FLAT_CASE_SPEF = $(firstword $(if $(filter place,$(FLAT_SELFTEST_ON)),$(FLAT_PLACED)/llr_carrier.spef,$(FLAT_CARRIER_SPEFS)))
FLAT_CASE_INPUTS = $(if $(filter place,$(FLAT_SELFTEST_ON)),$(FLAT_PLACED)/llr_carrier.spef $(FLAT_PLACED)/llr_top.spef,$(FLAT_CARRIER_V) $(FLAT_TOP_V))

flat_case = ( $(call flat_run,slow,func,$(FLAT_CASE_OUT)/$(1).rpt,$(FLAT_CASE_ENV) $(2)) )
flat_shift_case = ( $(call flat_run,slow,shift,$(FLAT_CASE_OUT)/$(1).rpt,$(FLAT_CASE_ENV) $(2)) )

flat-timing-selftest: $(FLAT_CASE_INPUTS)
	@mkdir -p $(FLAT_CASE_OUT)
	@echo "flat-timing-selftest: half the nets of u_carrier2's SPEF left out"
	@awk -f $(FLAT_CASES)/drop_nets.awk $(FLAT_CASE_SPEF) > $(FLAT_CASE_OUT)/half_nets.spef
	$(call checks_expect_failure,flat-timing-selftest,$(FLAT_CASE_OUT)/half_nets.out,parasitics u_carrier2: FAIL,\
		$(call flat_case,half_nets,FLAT_CARRIER_SPEFS='$(FLAT_CASE_SPEF) $(FLAT_CASE_SPEF) $(FLAT_CASE_OUT)/half_nets.spef $(FLAT_CASE_SPEF)'))
	@echo "flat-timing-selftest: no SPEF for u_carrier3"
	$(call checks_expect_failure,flat-timing-selftest,$(FLAT_CASE_OUT)/no_spef.out,inputs: FAIL .missing or empty: .*absent.spef,\
		$(call flat_case,no_spef,FLAT_CARRIER_SPEFS='$(FLAT_CASE_SPEF) $(FLAT_CASE_SPEF) $(FLAT_CASE_SPEF) $(FLAT_CASE_OUT)/absent.spef'))
	@echo "flat-timing-selftest: 400 ps of clock uncertainty"
	$(call checks_expect_failure,flat-timing-selftest,$(FLAT_CASE_OUT)/tight_clock.out,setup all: FAIL,\
		$(call flat_case,tight_clock,FLAT_SDC=$(FLAT_CASES)/tight_clock.sdc))
	@grep -q 'hold all: FAIL' $(FLAT_CASE_OUT)/tight_clock.rpt || { echo "flat-timing-selftest: FAIL, hold passed 400 ps of uncertainty"; exit 1; }
	@echo "flat-timing-selftest: 20 ps budget for sym_* and none for rst_n"
	$(call checks_expect_failure,flat-timing-selftest,$(FLAT_CASE_OUT)/tight_budgets.out,budget setup u_carrier0 sym_.: FAIL,\
		$(call flat_case,tight_budgets,FLAT_BUDGETS=$(FLAT_CASES)/tight_budgets.tcl))
	@grep -q 'port budgets: FAIL (no budget for u_carrier0/rst_n' $(FLAT_CASE_OUT)/tight_budgets.rpt || \
		{ echo "flat-timing-selftest: FAIL, rst_n without a budget passed"; exit 1; }
	@echo "flat-timing-selftest: no views for the memories"
	$(call checks_expect_failure,flat-timing-selftest,$(FLAT_CASE_OUT)/no_macro_views.out,link: FAIL .[0-9]+ cells have no timing view,\
		$(call flat_case,no_macro_views,FLAT_LIBS='$(filter-out $(FLAT_MACRO_LIBS),$(FLAT_LIBS_slow))'))
	@echo "flat-timing-selftest: clock of u_carrier3 held at 0"
	$(call checks_expect_failure,flat-timing-selftest,$(FLAT_CASE_OUT)/stopped_clock.out,clock u_carrier3: FAIL,\
		$(call flat_case,stopped_clock,FLAT_SDC=$(FLAT_CASES)/stopped_clock.sdc))
	@echo "flat-timing-selftest: scan shift mode with budgets that lack the shift budget"
	$(call checks_expect_failure,flat-timing-selftest,$(FLAT_CASE_OUT)/no_shift_budget.out,slow shift: budgets: FAIL .*sets no shift_budget,\
		$(call flat_shift_case,no_shift_budget,FLAT_BUDGETS=$(FLAT_CASES)/no_shift_budget.tcl))
	@echo "flat-timing-selftest: scan shift mode under the function SDC"
	$(call checks_expect_failure,flat-timing-selftest,$(FLAT_CASE_OUT)/shift_func_sdc.out,slow shift: mode: FAIL scan_en 0 where X is needed. test_mode 0 where 1 is needed,\
		$(call flat_shift_case,shift_func_sdc,FLAT_SDC=$(flat_sdc_func)))
	@echo "flat-timing-selftest: scan shift mode with 10 ns of clock uncertainty"
	$(call checks_expect_failure,flat-timing-selftest,$(FLAT_CASE_OUT)/shift_tight_clock.out,slow shift: setup all: FAIL,\
		$(call flat_shift_case,shift_tight_clock,FLAT_SDC=$(FLAT_CASES)/shift_tight_clock.sdc))
	@grep -q 'slow shift: hold all: FAIL' $(FLAT_CASE_OUT)/shift_tight_clock.rpt || \
		{ echo "flat-timing-selftest: FAIL, shift-mode hold passed 10 ns of uncertainty"; exit 1; }
ifeq ($(FLAT_SELFTEST_ON),place)
	@echo "flat-timing-selftest: late_register not run, because the placed databases have no clock tree"
else
	@echo "flat-timing-selftest: clock buffer of one boundary register of u_carrier1 twenty times slower"
	$(call checks_expect_failure,flat-timing-selftest,$(FLAT_CASE_OUT)/late_register.out,skew u_carrier1: FAIL,\
		$(call flat_case,late_register,FLAT_SDC=$(FLAT_CASES)/late_register.sdc))
	@grep -q -E 'skew u_carrier1: FAIL .worst skew -?[0-9.]+, worst offset [1-9][0-9]{2}' $(FLAT_CASE_OUT)/late_register.rpt || \
		{ echo "flat-timing-selftest: FAIL, no register of u_carrier1 is 100 ps or more after the mean"; exit 1; }
endif
