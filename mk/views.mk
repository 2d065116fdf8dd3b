# Hand-off views of both levels

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(VIEWS_ROOT)/flow/common.mk

# Sources and output
# The views are taken from the final databases as they stand, so make views
# starts no flow stage. The partition's abstract and Liberty come from make
# top-abstract, which the top was placed, routed and signed off against, so
# they are handed off as they are and never written a second time.
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_STAMPS = $(VIEWS_WORK)/stamps
VIEWS_THREADS ?= 3
VIEWS_CARRIER_RESULTS ?= $(TOP_CARRIER_RESULTS)
VIEWS_TOP_RESULTS ?= $(TOP_RESULTS)
VIEWS_CARRIER_ABSTRACT ?= $(TOP_CARRIER_VIEWS)
VIEWS_CARRIER = $(VIEWS_OUT)/llr_carrier
VIEWS_TOP = $(VIEWS_OUT)/llr_top
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# Corners
# Each corner has its own Liberty variable in the platform, its name in make
# top-abstract and its nominal voltage and temperature.
views_platform_ss = WC_NLDM_LIB_FILES
views_platform_tt = TC_NLDM_LIB_FILES
views_platform_ff = BC_NLDM_LIB_FILES
views_abstract_ss = slow
views_abstract_tt = typ
views_abstract_ff = fast
views_pvt_ss = 0.63 100
views_pvt_tt = 0.70 25
views_pvt_ff = 0.77 0

# Levels
views_config_llr_carrier = $(VIEWS_ROOT)/flow/llr_carrier/config.mk
views_config_llr_top = $(VIEWS_ROOT)/flow/llr_top/config.mk
views_results_llr_carrier = $(VIEWS_CARRIER_RESULTS)
views_results_llr_top = $(VIEWS_TOP_RESULTS)
views_memories_llr_carrier = fakeram_256x64
views_memories_llr_top = fakeram7_256x256
views_macros_llr_carrier = fakeram_256x64 2
views_macros_llr_top = llr_carrier 4 fakeram7_256x256 2
views_gds_children_llr_carrier = fakeram_256x64:2
views_gds_children_llr_top = llr_carrier:4 fakeram7_256x256:2

# Liberty of each level at a corner, named inside the level's flow
# The top's takes the partition's view of the same corner as handed off.
views_libs_llr_carrier = $$($(views_platform_$(1))) $$(ADDITIONAL_LIBS)
views_libs_llr_top = $$($(views_platform_$(1))) $$(ADDITIONAL_LIBS) $(VIEWS_CARRIER)/llr_carrier_$(1).lib

# Ports without arcs in function mode
# Case analysis holds scan_en and test_mode. The top does not read bits
# 255:240 of harq_in_tdata, and ties bits 255:240 of harq_out_tdata to 0
# (doc/interface.rst). rst_n enters the reset synchronizer under a
# set_max_delay with no hold check, so it has a setup arc alone.
views_untimed_llr_carrier = scan_en test_mode
views_untimed_llr_top = scan_en test_mode harq_in_tdata[255:240] harq_out_tdata[255:240]
views_no_hold_llr_top = rst_n

# Modes
views_period_func = $(TOP_PERIOD_PS)
views_period_shift = 10000
views_case_analysis_func = scan_en 0 test_mode 0
views_case_analysis_shift = test_mode 1

# Run a script in a level's flow environment
# Arguments: level, script, log name, settings. The settings go on make's
# command line, so that the flow's own variables in them are expanded there.
views_orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(views_config_$(1)) \
	FLOW_THREADS=$(VIEWS_THREADS) WORK_HOME=$(VIEWS_WORK)/$(1) RESULTS_DIR=$(VIEWS_WORK)/$(1) \
	LOG_DIR=$(VIEWS_WORK)/$(1)/logs REPORTS_DIR=$(VIEWS_WORK)/$(1)/reports OBJECTS_DIR=$(VIEWS_WORK)/$(1)/objects \
	$(4) run RUN_SCRIPT=$(VIEWS_ROOT)/scripts/$(2) RUN_LOG_NAME_STEM=$(3)

# Build one view if the content of its inputs changed
# Arguments: stamp, input files, settings, command, output files. A view is
# kept only when every output exists and the inputs hash to its stamp; a
# failed build removes its outputs.
views_run = @mkdir -p $(VIEWS_STAMPS); \
	for input in $(2); do \
		if [ ! -s $$input ]; then echo "views $(1): FAIL, missing or empty input $$input"; exit 1; fi; \
	done; \
	hash=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -c1-16 ); \
	kept=yes; \
	for output in $(5); do [ -s $$output ] || kept=no; done; \
	if [ $$kept = yes ] && [ "$$hash" = "$$(cat $(VIEWS_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "views $(1): inputs unchanged, view kept"; \
	else \
		echo "views $(1): building, inputs $$hash"; \
		rm -f $(VIEWS_STAMPS)/$(1) $(5); \
		if $(4); then echo $$hash > $(VIEWS_STAMPS)/$(1); \
		else rm -f $(5); echo "views $(1): FAIL"; exit 1; fi; \
	fi

# Scripts behind each view
VIEWS_COMMON = $(VIEWS_ROOT)/scripts/views_common.tcl
views_script = $(VIEWS_COMMON) $(VIEWS_ROOT)/scripts/$(1)

.PHONY: views views-carrier views-top views-notes
views: views-carrier views-top views-notes

# Partition views as the top was built against them
# make top-abstract copies the database that it reads into its folder, so the
# copy shows which database its views come from.
views_abstract_check = if ! cmp -s $(1)/6_final.odb $(2)/6_final.odb; then \
		echo "views llr_carrier: FAIL, the views in $(1) were not written from $(2)/6_final.odb"; exit 1; fi; \
	echo "views llr_carrier: the views in $(1) were written from $(2)/6_final.odb"

.PHONY: views-carrier-abstract
views-carrier-abstract:
	@$(call views_abstract_check,$(VIEWS_CARRIER_ABSTRACT),$(VIEWS_CARRIER_RESULTS))

# Partition
.PHONY: views-carrier-lef views-carrier-lib views-carrier-gds views-carrier-netlist views-carrier-spef views-carrier-sdc
views-carrier: views-carrier-lef views-carrier-lib views-carrier-gds views-carrier-netlist views-carrier-spef views-carrier-sdc

views-carrier-lef: views-carrier-abstract
	$(call views_run,llr_carrier.lef,$(VIEWS_CARRIER_RESULTS)/6_final.odb $(VIEWS_CARRIER_ABSTRACT)/llr_carrier.lef \
		$(call views_script,views_lef.tcl),,\
		VIEWS_DB=$(VIEWS_CARRIER_RESULTS)/6_final.odb VIEWS_LEF=$(VIEWS_CARRIER)/llr_carrier.lef \
		VIEWS_LEF_FROM=$(VIEWS_CARRIER_ABSTRACT)/llr_carrier.lef $(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_lef.tcl,\
		$(VIEWS_CARRIER)/llr_carrier.lef)

views_carrier_lib = $(call views_run,llr_carrier_$(1).lib,\
	$(VIEWS_CARRIER_RESULTS)/6_final.odb $(VIEWS_CARRIER_ABSTRACT)/llr_carrier_$(views_abstract_$(1)).lib \
	$(call views_script,views_liberty.tcl),$(views_pvt_$(1)) $(views_untimed_llr_carrier),\
	VIEWS_DB=$(VIEWS_CARRIER_RESULTS)/6_final.odb VIEWS_LIB=$(VIEWS_CARRIER)/llr_carrier_$(1).lib \
	VIEWS_LIB_FROM=$(VIEWS_CARRIER_ABSTRACT)/llr_carrier_$(views_abstract_$(1)).lib VIEWS_CORNER=$(1) \
	VIEWS_VOLTAGE=$(word 1,$(views_pvt_$(1))) VIEWS_TEMPERATURE=$(word 2,$(views_pvt_$(1))) \
	VIEWS_UNTIMED='$(views_untimed_llr_carrier)' VIEWS_LIB_REPORT=$(VIEWS_WORK)/llr_carrier/lib_$(1).txt \
	$(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_liberty.tcl,\
	$(VIEWS_CARRIER)/llr_carrier_$(1).lib $(VIEWS_WORK)/llr_carrier/lib_$(1).txt)

views-carrier-lib: views-carrier-abstract
	$(call views_carrier_lib,ss)
	$(call views_carrier_lib,tt)
	$(call views_carrier_lib,ff)

views-carrier-gds: views-carrier-lef
	$(call views_run,llr_carrier.gds,$(VIEWS_CARRIER_RESULTS)/6_final.gds $(VIEWS_CARRIER)/llr_carrier.lef \
		$(VIEWS_ROOT)/scripts/views_gds.py,$(views_gds_children_llr_carrier),\
		$(call views_gds_command,llr_carrier,$(VIEWS_CARRIER_RESULTS)/6_final.gds,$(VIEWS_CARRIER)/llr_carrier.gds),\
		$(VIEWS_CARRIER)/llr_carrier.gds $(VIEWS_WORK)/llr_carrier/gds.txt)

views-carrier-netlist:
	$(call views_run,llr_carrier.v,$(VIEWS_CARRIER_RESULTS)/6_final.odb $(VIEWS_CARRIER_RESULTS)/6_final.v \
		$(call views_script,views_netlist.tcl),$(views_macros_llr_carrier),\
		$(call views_netlist_command,llr_carrier,$(VIEWS_CARRIER_RESULTS)/6_final.v),$(VIEWS_CARRIER)/llr_carrier.v)

views-carrier-spef:
	$(call views_run,llr_carrier.spef,$(VIEWS_CARRIER_RESULTS)/6_final.odb $(VIEWS_CARRIER_RESULTS)/6_final.spef \
		$(call views_script,views_spef.tcl),$(FLOW_HOME),\
		$(call views_spef_command,llr_carrier,$(VIEWS_CARRIER_RESULTS)/6_final.spef),$(VIEWS_CARRIER)/llr_carrier.spef)

views_carrier_sdc = $(call views_run,llr_carrier_$(1).sdc,\
	$(VIEWS_CARRIER_RESULTS)/6_final.odb $(VIEWS_CARRIER_RESULTS)/6_final.spef $(call views_script,views_sdc.tcl) \
	$(sort $(wildcard $(VIEWS_ROOT)/constraints/llr_carrier/*)),$(views_period_$(1)) $(views_case_analysis_$(1)) $(FLOW_HOME),\
	$(call views_sdc_command,llr_carrier,$(1),$(VIEWS_ROOT)/constraints/llr_carrier/$(1).sdc),\
	$(VIEWS_CARRIER)/llr_carrier_$(1).sdc $(if $(filter func,$(1)),$(VIEWS_WORK)/llr_carrier/memory_paths.txt))

views-carrier-sdc:
	$(call views_carrier_sdc,func)
	$(call views_carrier_sdc,shift)

# Top
.PHONY: views-top-lef views-top-lib views-top-gds views-top-netlist views-top-spef views-top-sdc
views-top: views-top-lef views-top-lib views-top-gds views-top-netlist views-top-spef views-top-sdc

views-top-lef: views-carrier-lef
	$(call views_run,llr_top.lef,$(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/keepout.box \
		$(VIEWS_CARRIER)/llr_carrier.lef $(call views_script,views_lef.tcl),,\
		VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_LEF=$(VIEWS_TOP)/llr_top.lef \
		VIEWS_KEEPOUT=$(VIEWS_TOP_RESULTS)/keepout.box VIEWS_PARTITION_LEF=$(VIEWS_CARRIER)/llr_carrier.lef \
		$(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_lef.tcl,\
		$(VIEWS_TOP)/llr_top.lef)

# The timing model is written in function mode from the handed-off SDC less
# its driving cells, because write_timing_model would count the clock port's
# driver into every arc.
VIEWS_TOP_MODEL_SDC = $(VIEWS_WORK)/llr_top/func_model.sdc

views_top_lib = $(call views_run,llr_top_$(1).lib,\
	$(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.spef $(VIEWS_TOP_MODEL_SDC) \
	$(VIEWS_CARRIER)/llr_carrier_$(1).lib $(call views_script,views_liberty.tcl),\
	$(views_pvt_$(1)) $(views_untimed_llr_top) $(views_no_hold_llr_top) $(FLOW_HOME),\
	$(call views_orfs,llr_top,views_liberty.tcl,liberty_$(1),\
		VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_LIB=$(VIEWS_TOP)/llr_top_$(1).lib \
		VIEWS_SDC=$(VIEWS_TOP_MODEL_SDC) VIEWS_SPEF=$(VIEWS_TOP_RESULTS)/6_final.spef \
		VIEWS_LIBS='$(call views_libs_llr_top,$(1))' VIEWS_CORNER=$(1) \
		VIEWS_VOLTAGE=$(word 1,$(views_pvt_$(1))) VIEWS_TEMPERATURE=$(word 2,$(views_pvt_$(1))) \
		VIEWS_UNTIMED='$(views_untimed_llr_top)' VIEWS_NO_HOLD='$(views_no_hold_llr_top)' \
		VIEWS_LIB_REPORT=$(VIEWS_WORK)/llr_top/lib_$(1).txt),\
	$(VIEWS_TOP)/llr_top_$(1).lib $(VIEWS_WORK)/llr_top/lib_$(1).txt)

views-top-lib: views-top-sdc views-carrier-lib
	@mkdir -p $(dir $(VIEWS_TOP_MODEL_SDC))
	@sed '/^set_driving_cell/d' $(VIEWS_TOP)/llr_top_func.sdc > $(VIEWS_TOP_MODEL_SDC)
	$(call views_top_lib,ss)
	$(call views_top_lib,tt)
	$(call views_top_lib,ff)

views-top-gds: views-top-lef views-carrier-gds
	$(call views_run,llr_top.gds,$(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP)/llr_top.lef $(VIEWS_CARRIER)/llr_carrier.gds \
		$(VIEWS_ROOT)/scripts/views_gds.py,$(views_gds_children_llr_top),\
		$(call views_gds_command,llr_top,$(VIEWS_TOP_RESULTS)/6_final.gds,$(VIEWS_TOP)/llr_top.gds) \
			-rd partition=$(VIEWS_CARRIER)/llr_carrier.gds,\
		$(VIEWS_TOP)/llr_top.gds $(VIEWS_WORK)/llr_top/gds.txt)

views-top-netlist:
	$(call views_run,llr_top.v,$(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.v \
		$(call views_script,views_netlist.tcl),$(views_macros_llr_top),\
		$(call views_netlist_command,llr_top,$(VIEWS_TOP_RESULTS)/6_final.v),$(VIEWS_TOP)/llr_top.v)

views-top-spef: views-carrier-lib
	$(call views_run,llr_top.spef,$(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.spef \
		$(VIEWS_CARRIER)/llr_carrier_ss.lib $(call views_script,views_spef.tcl),$(FLOW_HOME),\
		$(call views_spef_command,llr_top,$(VIEWS_TOP_RESULTS)/6_final.spef),$(VIEWS_TOP)/llr_top.spef)

views_top_sdc = $(call views_run,llr_top_$(1).sdc,\
	$(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.spef $(VIEWS_CARRIER)/llr_carrier_ss.lib \
	$(VIEWS_CARRIER)/llr_carrier_ff.lib $(call views_script,views_sdc.tcl) \
	$(sort $(wildcard $(VIEWS_ROOT)/constraints/llr_top/*)),$(views_period_$(1)) $(views_case_analysis_$(1)) $(FLOW_HOME),\
	$(call views_sdc_command,llr_top,$(1),$(VIEWS_ROOT)/constraints/llr_top/$(1).sdc),\
	$(VIEWS_TOP)/llr_top_$(1).sdc $(if $(filter func,$(1)),$(VIEWS_WORK)/llr_top/memory_paths.txt))

views-top-sdc: views-carrier-lib
	$(call views_top_sdc,func)
	$(call views_top_sdc,shift)

# Commands shared by both levels
# Arguments: level, then the source, output or mode of the view.
views_gds_command = klayout -zz -rd source=$(2) -rd output=$(3) -rd design=$(1) \
	-rd "size=$$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(VIEWS_OUT)/$(1)/$(1).lef)" \
	-rd "children=$(views_gds_children_$(1))" -rd report=$(VIEWS_WORK)/$(1)/gds.txt \
	-r $(VIEWS_ROOT)/scripts/views_gds.py

views_netlist_command = VIEWS_DB=$(views_results_$(1))/6_final.odb VIEWS_NETLIST_FROM=$(2) \
	VIEWS_NETLIST=$(VIEWS_OUT)/$(1)/$(1).v VIEWS_SCRATCH=$(VIEWS_WORK)/$(1)/database.v \
	VIEWS_MACROS='$(views_macros_$(1))' $(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_netlist.tcl

views_spef_command = $(call views_orfs,$(1),views_spef.tcl,spef,\
	VIEWS_DB=$(views_results_$(1))/6_final.odb VIEWS_SPEF_FROM=$(2) VIEWS_SPEF=$(VIEWS_OUT)/$(1)/$(1).spef \
	VIEWS_LIBS='$(call views_libs_$(1),ss)')

views_sdc_command = $(call views_orfs,$(1),views_sdc.tcl,sdc_$(2),\
	VIEWS_DB=$(views_results_$(1))/6_final.odb VIEWS_SPEF=$(views_results_$(1))/6_final.spef \
	VIEWS_CONSTRAINTS=$(3) VIEWS_SDC=$(VIEWS_OUT)/$(1)/$(1)_$(2).sdc VIEWS_MODE=$(2) \
	VIEWS_PERIOD=$(views_period_$(2)) VIEWS_CASE_ANALYSIS='$(views_case_analysis_$(2))' \
	VIEWS_LIBS_SLOW='$(call views_libs_$(1),ss)' VIEWS_LIBS_FAST='$(call views_libs_$(1),ff)' \
	$(if $(filter func,$(2)),VIEWS_MEMORIES='$(views_memories_$(1))' VIEWS_MEMORY_REPORT=$(VIEWS_WORK)/$(1)/memory_paths.txt))

# Notes on every view
# ASAP7 in this kit has one set of extraction rules, so each level has one
# SPEF for all three corners; a second rules file stops the notes.
VIEWS_RULES = $(wildcard $(FLOW_HOME)/platforms/$(PLATFORM)/*.rules)

views-notes: views-carrier views-top
	@if [ $(words $(VIEWS_RULES)) != 1 ]; then \
		echo "views notes: FAIL, the platform has $(words $(VIEWS_RULES)) extraction rule files, and each needs its own SPEF"; exit 1; fi
	@echo "views notes: writing $(VIEWS_OUT)/notes.txt"
	@VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) VIEWS_RULES=$(VIEWS_RULES) \
		VIEWS_ROOT=$(VIEWS_ROOT) VIEWS_CARRIER_RESULTS=$(VIEWS_CARRIER_RESULTS) \
		VIEWS_TOP_RESULTS=$(VIEWS_TOP_RESULTS) VIEWS_CARRIER_ABSTRACT=$(VIEWS_CARRIER_ABSTRACT) \
		tclsh $(VIEWS_ROOT)/scripts/views_notes.tcl

# Pin definition of the routed top
# PIN_TABLE_NAME is how the page names its database, for instance with the run
# that made it.
PIN_TABLE_DB ?= $(VIEWS_TOP_RESULTS)/6_final.odb
PIN_TABLE_OUT ?= $(VIEWS_ROOT)/doc/pins.rst
PIN_TABLE_NAME ?= $(patsubst $(VIEWS_ROOT)/%,%,$(PIN_TABLE_DB))
pin_table_command = PIN_TABLE_DB=$(1) PIN_TABLE_OUT=$(2) PIN_TABLE_NAME='$(PIN_TABLE_NAME)' \
	$(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/pin_table.tcl

.PHONY: pin-table
pin-table:
	@echo "pin-table: $(PIN_TABLE_DB) to $(PIN_TABLE_OUT)"
	@$(call pin_table_command,$(PIN_TABLE_DB),$(PIN_TABLE_OUT))

# Show that each view check fails on a bad input
# The cases run on the same sources as make views and write only below
# work/cases; each must fail with its own message.
VIEWS_CASE_OUT = $(VIEWS_WORK)/cases
VIEWS_CASE_FILES = $(VIEWS_ROOT)/tests/cases/views

.PHONY: views-selftest
views-selftest: views-top-lef views-top-sdc
	@mkdir -p $(VIEWS_CASE_OUT)
	@echo "views-selftest: partition views of another database"
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/abstract.log,were not written from,\
		( $(call views_abstract_check,$(VIEWS_CARRIER_ABSTRACT),$(VIEWS_TOP_RESULTS)) ))
	@echo "views-selftest: top database without the keep-out's M3 blockage"
	CASE_DB=$(VIEWS_TOP_RESULTS)/6_final.odb CASE_OUT=$(VIEWS_CASE_OUT)/keepout_m3.odb \
		$(VIEWS_OPENROAD) $(VIEWS_CASE_FILES)/keepout_m3.tcl
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/keepout_m3.log,blocks M1 M2 M4 M5 over the keep-out,\
		VIEWS_DB=$(VIEWS_CASE_OUT)/keepout_m3.odb VIEWS_LEF=$(VIEWS_CASE_OUT)/keepout_m3.lef \
		VIEWS_KEEPOUT=$(VIEWS_TOP_RESULTS)/keepout.box $(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_lef.tcl)
	@echo "views-selftest: top LEF with M3 open over the keep-out"
	awk -v box="$$(cat $(VIEWS_TOP_RESULTS)/keepout.box)" -f $(VIEWS_CASE_FILES)/keepout_open.awk \
		$(VIEWS_TOP)/llr_top.lef > $(VIEWS_CASE_OUT)/keepout_open.lef
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/keepout_open.log,no M3 obstruction .* covers the keep-out,\
		VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_LEF=$(VIEWS_CASE_OUT)/llr_top.lef \
		VIEWS_LEF_FROM=$(VIEWS_CASE_OUT)/keepout_open.lef VIEWS_KEEPOUT=$(VIEWS_TOP_RESULTS)/keepout.box \
		$(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_lef.tcl)
	@echo "views-selftest: partition database with sym_valid one track east of its LEF pin"
	CASE_DB=$(VIEWS_CARRIER_RESULTS)/6_final.odb CASE_OUT=$(VIEWS_CASE_OUT)/pin_moved.odb \
		$(VIEWS_OPENROAD) $(VIEWS_CASE_FILES)/pin_moved.tcl
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/pin_moved.log,sym_valid has other shapes than in the database,\
		VIEWS_DB=$(VIEWS_CASE_OUT)/pin_moved.odb VIEWS_LEF=$(VIEWS_CASE_OUT)/llr_carrier.lef \
		VIEWS_LEF_FROM=$(VIEWS_CARRIER_ABSTRACT)/llr_carrier.lef $(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_lef.tcl)
	@echo "views-selftest: the partition's FF view handed off as SS"
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/wrong_corner.log,expected 0.63 V and 100 C for ss,\
		VIEWS_DB=$(VIEWS_CARRIER_RESULTS)/6_final.odb VIEWS_LIB=$(VIEWS_CASE_OUT)/llr_carrier_ss.lib \
		VIEWS_LIB_FROM=$(VIEWS_CARRIER_ABSTRACT)/llr_carrier_fast.lib VIEWS_CORNER=ss VIEWS_VOLTAGE=0.63 \
		VIEWS_TEMPERATURE=100 VIEWS_UNTIMED='$(views_untimed_llr_carrier)' \
		$(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_liberty.tcl)
	@echo "views-selftest: no TT view of the partition"
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/missing_corner.log,missing or empty input .*llr_carrier_absent.lib,\
		VIEWS_DB=$(VIEWS_CARRIER_RESULTS)/6_final.odb VIEWS_LIB=$(VIEWS_CASE_OUT)/llr_carrier_tt.lib \
		VIEWS_LIB_FROM=$(VIEWS_CASE_OUT)/llr_carrier_absent.lib VIEWS_CORNER=tt VIEWS_VOLTAGE=0.70 \
		VIEWS_TEMPERATURE=25 $(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_liberty.tcl)
	@echo "views-selftest: the top's timing model from an SDC with driving cells"
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/driving_cells.log,sets [0-9]+ driving cells,\
		$(call views_orfs,llr_top,views_liberty.tcl,case_driving_cells,\
			VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_LIB=$(VIEWS_CASE_OUT)/llr_top_ss.lib \
			VIEWS_SDC=$(VIEWS_TOP)/llr_top_func.sdc VIEWS_SPEF=$(VIEWS_TOP_RESULTS)/6_final.spef \
			VIEWS_LIBS='$(call views_libs_llr_top,ss)' VIEWS_CORNER=ss VIEWS_VOLTAGE=0.63 VIEWS_TEMPERATURE=100))
	@echo "views-selftest: top constraints with a clock and no port delays"
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/clock_only.log,ports have no func-mode delay,\
		$(call views_orfs,llr_top,views_sdc.tcl,case_clock_only,\
			VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_TOP_RESULTS)/6_final.spef \
			VIEWS_CONSTRAINTS=$(VIEWS_CASE_FILES)/clock_only.sdc VIEWS_SDC=$(VIEWS_CASE_OUT)/clock_only.sdc \
			VIEWS_MODE=func VIEWS_PERIOD=$(views_period_func) VIEWS_CASE_ANALYSIS='$(views_case_analysis_func)' \
			VIEWS_LIBS_SLOW='$(call views_libs_llr_top,ss)' VIEWS_LIBS_FAST='$(call views_libs_llr_top,ff)'))
	@echo "views-selftest: partition SPEF with every second net left out"
	awk -f $(VIEWS_CASE_FILES)/half_nets.awk $(VIEWS_CARRIER_RESULTS)/6_final.spef > $(VIEWS_CASE_OUT)/half_nets.spef
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/half_nets.log,drivers with loads have no parasitics,\
		$(call views_orfs,llr_carrier,views_spef.tcl,case_half_nets,\
			VIEWS_DB=$(VIEWS_CARRIER_RESULTS)/6_final.odb VIEWS_SPEF_FROM=$(VIEWS_CASE_OUT)/half_nets.spef \
			VIEWS_SPEF=$(VIEWS_CASE_OUT)/llr_carrier.spef VIEWS_LIBS='$(call views_libs_llr_carrier,ss)'))
	@echo "views-selftest: the partition's netlist handed off as the top's"
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/netlist.log,differs from the netlist of,\
		VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_NETLIST_FROM=$(VIEWS_CARRIER_RESULTS)/6_final.v \
		VIEWS_NETLIST=$(VIEWS_CASE_OUT)/llr_top.v VIEWS_SCRATCH=$(VIEWS_CASE_OUT)/database.v \
		VIEWS_MACROS='$(views_macros_llr_top)' $(VIEWS_OPENROAD) $(VIEWS_ROOT)/scripts/views_netlist.tcl)
	@echo "views-selftest: the partition's GDS handed off as the top's"
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/gds.log,expected llr_top alone,\
		$(call views_gds_command,llr_top,$(VIEWS_CARRIER_RESULTS)/6_final.gds,$(VIEWS_CASE_OUT)/llr_top.gds))
	@echo "views-selftest: notes on a folder without views"
	@mkdir -p $(VIEWS_CASE_OUT)/empty
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/notes.log,missing or empty view,\
		VIEWS_OUT=$(VIEWS_CASE_OUT)/empty VIEWS_WORK=$(VIEWS_WORK) VIEWS_RULES=$(VIEWS_RULES) VIEWS_ROOT=$(VIEWS_ROOT) \
		VIEWS_CARRIER_RESULTS=$(VIEWS_CARRIER_RESULTS) VIEWS_TOP_RESULTS=$(VIEWS_TOP_RESULTS) \
		VIEWS_CARRIER_ABSTRACT=$(VIEWS_CARRIER_ABSTRACT) tclsh $(VIEWS_ROOT)/scripts/views_notes.tcl)
	@echo "views-selftest: top database with sym0_valid stripped of its pin shape"
	CASE_DB=$(VIEWS_TOP_RESULTS)/6_final.odb CASE_OUT=$(VIEWS_CASE_OUT)/pin_removed.odb \
		$(VIEWS_OPENROAD) $(VIEWS_CASE_FILES)/pin_removed.tcl
	$(call checks_expect_failure,views-selftest,$(VIEWS_CASE_OUT)/pin_removed.log,ports have no pin shape: sym0_valid,\
		$(call pin_table_command,$(VIEWS_CASE_OUT)/pin_removed.odb,$(VIEWS_CASE_OUT)/pins.rst))
	@echo "views-selftest: every check failed on its bad input"
