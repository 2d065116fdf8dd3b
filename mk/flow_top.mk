# Top level flow targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_ROOT)/flow/common.mk

TOP_CONFIG = $(TOP_ROOT)/flow/llr_top/config.mk
TOP_FLOW = $(TOP_ROOT)/flow/llr_top
TOP_WORK = $(TOP_ROOT)/build/llr_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/llr_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
# ORFS runs in serial (-j1), as at the partition (mk/flow_carrier.mk): targets
# named on one command line depend on each other only through files.
TOP_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Partition views
# The top places the partition from an abstract of its routed database, whose
# views carry the partition's clock tree. TOP_CARRIER_STAGE=3_place or
# 2_floorplan takes an earlier stage while the partition is rebuilt.
TOP_CARRIER_STAGE ?= 6_final
TOP_CARRIER_RESULTS = $(TOP_ROOT)/build/llr_carrier/results/asap7/llr_carrier/base
TOP_CARRIER_VIEWS = $(TOP_WORK)/carrier
TOP_CARRIER_CONFIG = $(TOP_ROOT)/flow/llr_carrier/config.mk
TOP_ABSTRACT = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(TOP_CARRIER_CONFIG) \
	WORK_HOME=$(TOP_CARRIER_VIEWS) RESULTS_DIR=$(TOP_CARRIER_VIEWS) LOG_DIR=$(TOP_CARRIER_VIEWS)/logs \
	REPORTS_DIR=$(TOP_CARRIER_VIEWS)/reports OBJECTS_DIR=$(TOP_CARRIER_VIEWS)/objects \
	ABSTRACT_SOURCE=$(TOP_CARRIER_STAGE) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stage inputs
# A stage reruns when the content of its inputs or of the stage before it
# changes, never for a date. Each stage reads its own section of config.mk.
top_section = awk -v want='$(1)' 'BEGIN { section = "head" } \
	/^\# (Partition views|Synthesis|Macros and their views|Constraints|Floorplan|Placement|Timing repair|Clock tree|Routing|Finish)$$/ { section = substr($$0, 3) } \
	section ~ ("^(" want ")$$") { print }' $(TOP_CONFIG)
TOP_ABSTRACT_INPUTS = cat $(TOP_CARRIER_RESULTS)/$(TOP_CARRIER_STAGE).odb $(TOP_CARRIER_RESULTS)/$(TOP_CARRIER_STAGE).sdc \
	$(wildcard $(TOP_CARRIER_RESULTS)/$(TOP_CARRIER_STAGE).spef) \
	$(TOP_ROOT)/flow/common.mk $(TOP_FLOW)/abstract_sdc.tcl $(TOP_FLOW)/budget_view.tcl \
	$(TOP_FLOW)/port_arrival.tcl $(TOP_FLOW)/cts_report.tcl \
	$(addprefix $(TOP_ROOT)/constraints/llr_carrier/,func.sdc carrier.tcl budgets.tcl); \
	echo "$(TOP_CARRIER_STAGE) $(FLOW_HOME)"
TOP_SYNTH_INPUTS = $(call top_section,head|Synthesis); \
	cat $(TOP_ROOT)/flow/common.mk $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv $(TOP_ROOT)/rtl/common/*.sv \
	$(TOP_ROOT)/rtl/carrier/*.sv)) $(TOP_ROOT)/constraints/llr_top/flow.sdc $(TOP_FLOW)/synth_blackbox.tcl; \
	echo "$(FLOW_DONT_USE) $(FLOW_HOME)"
TOP_FLOORPLAN_INPUTS = cat $(TOP_STAMPS)/synth $(TOP_STAMPS)/abstract; \
	$(call top_section,Macros and their views|Constraints|Floorplan|Timing repair); \
	cat $(addprefix $(TOP_FLOW)/,geometry.tcl die.tcl pins.tcl scan_swap.tcl macros.tcl keepout.tcl regions.tcl fences.tcl pdn.tcl pdn_open.tcl layer_rc.tcl)
TOP_PLACE_INPUTS = cat $(TOP_STAMPS)/floorplan; $(call top_section,Placement); \
	cat $(addprefix $(TOP_FLOW)/,global_place_before.tcl global_place_after.tcl packer_order.tcl scan_stitch.tcl adopt.tcl \
	place_repair.tcl) $(TOP_ROOT)/constraints/llr_top/func.sdc
TOP_CTS_INPUTS = cat $(TOP_STAMPS)/place; $(call top_section,Clock tree); \
	cat $(addprefix $(TOP_FLOW)/,cts_before.tcl cts_after.tcl cts_spread.tcl cts_legalize.tcl cts_report.tcl fences.tcl) \
	$(TOP_ROOT)/constraints/llr_top/flow.sdc $(TOP_CARRIER_VIEWS)/llr_carrier_slow.lib $(TOP_CARRIER_VIEWS)/llr_carrier_fast.lib \
	$(TOP_CARRIER_VIEWS)/llr_carrier_slow_port_arrival.txt $(TOP_CARRIER_VIEWS)/llr_carrier_fast_port_arrival.txt
TOP_GRT_INPUTS = cat $(TOP_STAMPS)/cts; $(call top_section,Routing); \
	cat $(addprefix $(TOP_FLOW)/,route_before.tcl route_repair.tcl cts_legalize.tcl fences.tcl geometry.tcl)
TOP_ROUTE_INPUTS = cat $(TOP_STAMPS)/grt; echo "threads $(TOP_ROUTE_THREADS) passes $(TOP_ROUTE_END_ITERATION) $(TOP_ROUTE_ARGS)"
TOP_FINAL_INPUTS = cat $(TOP_STAMPS)/$(TOP_FINAL_FROM) $(if $(filter eco,$(TOP_FINAL_FROM)),$(TOP_STAMPS)/eco-slew); \
	echo "from $(TOP_FINAL_FROM)"; $(call top_section,Finish); \
	cat $(addprefix $(TOP_FLOW)/,final_after.tcl final_keepout.py cts_report.tcl) $(TOP_ROOT)/constraints/llr_top/func.sdc; \
	sha256sum $(TOP_CARRIER_GDS)

# Run one stage if its inputs changed
# Arguments: stage, command that prints its inputs, command that builds it, result file.
top_run = @mkdir -p $(TOP_STAMPS); \
	hash=$$( { $(2); } | sha256sum | cut -c1-16 ); \
	if [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(4) ]; then \
		echo "llr_top $(1): inputs unchanged, result kept"; \
	else \
		echo "llr_top $(1): running, inputs $$hash"; \
		rm -f $(TOP_STAMPS)/$(1); \
		$(3) && echo $$hash > $(TOP_STAMPS)/$(1); \
	fi

# Stages
.PHONY: top-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-final
top-abstract:
	$(call top_run,abstract,$(TOP_ABSTRACT_INPUTS),$(TOP_ABSTRACT_BUILD),$(TOP_CARRIER_VIEWS)/llr_carrier_slow_budget.lib)

top-synth:
	$(call top_run,synth,$(TOP_SYNTH_INPUTS),$(TOP_ORFS) do-yosys-canonicalize do-yosys,$(TOP_RESULTS)/1_2_yosys.v)

top-floorplan: top-synth top-abstract
	$(call top_run,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_ORFS) do-1_synth do-floorplan,$(TOP_RESULTS)/2_floorplan.odb)

top-place: top-floorplan
	$(call top_run,place,$(TOP_PLACE_INPUTS),$(TOP_ORFS) do-place,$(TOP_RESULTS)/3_place.odb)

# From the clock tree on, the slow corner links the partition's real view
# (CARRIER_TIMING in config.mk).
TOP_ORFS_TREE = $(TOP_ORFS) CARRIER_TIMING=real

top-cts: top-place
	$(call top_run,cts,$(TOP_CTS_INPUTS),$(TOP_ORFS_TREE) do-cts,$(TOP_RESULTS)/4_cts.odb)

top-grt: top-cts
	$(call top_run,grt,$(TOP_GRT_INPUTS),$(TOP_ORFS_TREE) do-5_1_grt,$(TOP_RESULTS)/5_1_grt.odb)

# Detailed routing is most of the top's run time and waits on its slowest
# squares, so it takes more threads than the other stages; the count is one of
# its inputs, since the router repeats its result only at the same count.
TOP_ROUTE_THREADS = 12

# Stop the router after its pass numbered 5 and keep its database
# The router counts its passes from 0, so it runs six. Below 100 violations
# it turns to single-threaded passes over the violations' guides: on the top
# the sixth pass took 53 minutes and removed one of 64 violations, all in one
# square of 3 x 5 um (run fourth_pass). The stage input still reads
# "passes", as when the value was first set.
TOP_ROUTE_END_ITERATION = 5

# Write the router's violations after every pass, so that a run's record can
# say where each pass left them. The flow's own arguments are repeated,
# since DETAILED_ROUTE_ARGS replaces them.
TOP_ROUTE_ARGS = -droute_end_iter $(TOP_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1
top-route: top-grt
	$(call top_run,route,$(TOP_ROUTE_INPUTS),$(TOP_ORFS_TREE) FLOW_THREADS=$(TOP_ROUTE_THREADS) \
		DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION) DETAILED_ROUTE_ARGS='$(TOP_ROUTE_ARGS)' \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_RESULTS)/5_route.odb)

# The GDS merges the routed partition's GDS, and KLayout then checks that no
# cell and nothing on M1 to M5 lies over the keep-out.
TOP_CARRIER_GDS = $(TOP_ROOT)/build/llr_carrier/results/asap7/llr_carrier/base/6_final.gds
TOP_KEEPOUT_CHECK = klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd box=$(TOP_RESULTS)/keepout.box \
	-r $(TOP_FLOW)/final_keepout.py

# The finish stage takes the slew ECO's result (mk/eco.mk), whose timing ECO starts from the
# route stage's database: it copies it over 5_route.odb and .sdc, which
# ORFS's finish step reads. TOP_FINAL_FROM=route takes the route stage's
# database as it is, with the router's violations, for a GDS and a sign-off
# run of a layout that the ECO has not cleared.
TOP_FINAL_FROM ?= eco
ifeq ($(filter eco route,$(TOP_FINAL_FROM)),)
$(error TOP_FINAL_FROM is '$(TOP_FINAL_FROM)'; it must be eco or route)
endif
TOP_FINAL_TAKE_eco = cp $(TOP_RESULTS)/$(TOP_SLEW_RESULT).odb $(TOP_RESULTS)/5_route.odb && \
	cp $(TOP_RESULTS)/$(TOP_SLEW_RESULT).sdc $(TOP_RESULTS)/5_route.sdc
TOP_FINAL_TAKE_route = cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb && \
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc

top-final: top-$(TOP_FINAL_FROM)
	$(call top_run,final,$(TOP_FINAL_INPUTS),$(TOP_FINAL_TAKE_$(TOP_FINAL_FROM)) && $(TOP_ORFS_TREE) do-finish do-gds && \
		$(TOP_KEEPOUT_CHECK) -rd inject=0,$(TOP_RESULTS)/6_final.gds)

# Show that the keep-out check fails on a bad layout
# The check adds one M2 shape inside the keep-out of the final GDS in memory
# and must then fail.
.PHONY: check-keepout-case
check-keepout-case:
	@echo "final_keepout: running with one M2 shape added over the keep-out, which must fail"
	@! $(TOP_KEEPOUT_CHECK) -rd inject=1 2>&1 | tee $(TOP_WORK)/check_keepout_case.log \
		| grep -q '^final_keepout: PASS'
	@grep -q '^final_keepout: FAIL' $(TOP_WORK)/check_keepout_case.log
	@echo "final_keepout: failed on its bad case, as it must"

# Slack, cell count and fence fill of the placed top
.PHONY: top-report
top-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report_top \
		REPORT_VIEWS="budget views"
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report_top_real \
		REPORT_VIEWS="real views" CARRIER_BUDGET_LIB=$(TOP_CARRIER_VIEWS)/llr_carrier_slow.lib

# Write the partition's views, one corner a session
# The partition's SDC is first rewritten in function mode, then copied without
# its set_driving_cell lines, because write_timing_model counts the clock
# port's driver into every arc. With several corners loaded, every view would
# get the slow clock-to-output. The routed stage's extracted parasitics go
# with the database: without them the flow's abstract step times the routed
# partition with placement estimates. port_arrival.tcl then measures the clock
# arrival at the partition's port registers, one corner a session, which the
# top's tree lines up with.
TOP_ABSTRACT_BUILD = rm -rf $(TOP_CARRIER_VIEWS) && mkdir -p $(TOP_CARRIER_VIEWS) && \
	cp $(TOP_CARRIER_RESULTS)/$(TOP_CARRIER_STAGE).odb $(TOP_CARRIER_RESULTS)/$(TOP_CARRIER_STAGE).sdc \
		$(wildcard $(TOP_CARRIER_RESULTS)/$(TOP_CARRIER_STAGE).spef) $(TOP_CARRIER_VIEWS)/ && \
	$(TOP_ABSTRACT) run RUN_SCRIPT=$(TOP_FLOW)/abstract_sdc.tcl RUN_LOG_NAME_STEM=abstract_sdc && \
	sed -i '/^set_driving_cell/d' $(TOP_CARRIER_VIEWS)/$(TOP_CARRIER_STAGE).sdc && \
	$(TOP_ABSTRACT) do-generate_abstract CORNERS=slow && \
	$(TOP_ABSTRACT) do-generate_abstract CORNERS=fast && \
	$(TOP_ABSTRACT) do-generate_abstract CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' && \
	$(TOP_ABSTRACT) run RUN_SCRIPT=$(TOP_FLOW)/port_arrival.tcl RUN_LOG_NAME_STEM=port_arrival_slow \
		CORNERS=slow TOP_FLOW=$(TOP_FLOW) && \
	$(TOP_ABSTRACT) run RUN_SCRIPT=$(TOP_FLOW)/port_arrival.tcl RUN_LOG_NAME_STEM=port_arrival_fast \
		CORNERS=fast TOP_FLOW=$(TOP_FLOW) && \
	tclsh $(TOP_FLOW)/budget_view.tcl $(TOP_ROOT)/constraints/llr_carrier/budgets.tcl \
		$(TOP_PERIOD_PS) $(TOP_SETUP_UNCERTAINTY_PS) \
		$(TOP_CARRIER_VIEWS)/llr_carrier_slow.lib $(TOP_CARRIER_VIEWS)/llr_carrier_slow_budget.lib

# Function clock and setup uncertainty, as in constraints/llr_top/flow.sdc
TOP_PERIOD_PS = 889
TOP_SETUP_UNCERTAINTY_PS = 27

# Floorplan checks on the placed top
# TOP_CHECK_DB names another database, for instance the floorplan's.
TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb
TOP_CHECK = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Fence fill of the placed top, or of TOP_CHECK_DB
.PHONY: top-fence-report
top-fence-report:
	FENCE_DB=$(TOP_CHECK_DB) $(TOP_CHECK) $(TOP_ROOT)/scripts/fence_fill.tcl

.PHONY: check-channels check-pin-tracks
check-channels:
	CHECK_DB=$(TOP_CHECK_DB) $(TOP_CHECK) $(TOP_ROOT)/scripts/check_channels.tcl

check-pin-tracks:
	CHECK_DB=$(TOP_CHECK_DB) $(TOP_CHECK) $(TOP_ROOT)/scripts/check_pin_tracks.tcl

# Show that each check fails on its bad case
# Each case is a small layout that breaks the rule once; the target passes only
# when the check fails on it with the expected message.
.PHONY: check-channels-case check-pin-tracks-case
check-channels-case:
	@mkdir -p $(TOP_WORK)
	@echo "check_channels: running on tests/cases/check_channels, which must fail"
	@! CHECK_LEF="$(TOP_ROOT)/tests/cases/check_channels/outlines.lef" \
		CHECK_DEF=$(TOP_ROOT)/tests/cases/check_channels/wide_gap.def \
		$(TOP_CHECK) $(TOP_ROOT)/scripts/check_channels.tcl 2>&1 | tee $(TOP_WORK)/check_channels_case.log \
		| grep -q '^check_channels: PASS'
	@grep -q '^check_channels: FAIL' $(TOP_WORK)/check_channels_case.log
	@echo "check_channels: failed on its bad case, as it must"

check-pin-tracks-case:
	@mkdir -p $(TOP_WORK)
	@echo "check_pin_tracks: running on tests/cases/check_pin_tracks, which must fail"
	@! CHECK_LEF="$(TOP_ROOT)/tests/cases/check_pin_tracks/partition.lef" \
		CHECK_DEF=$(TOP_ROOT)/tests/cases/check_pin_tracks/off_track.def \
		$(TOP_CHECK) $(TOP_ROOT)/scripts/check_pin_tracks.tcl 2>&1 | tee $(TOP_WORK)/check_pin_tracks_case.log \
		| grep -q '^check_pin_tracks: PASS'
	@grep -q '^check_pin_tracks: FAIL' $(TOP_WORK)/check_pin_tracks_case.log
	@echo "check_pin_tracks: failed on its bad case, as it must"

# Picture of the placed top
.PHONY: top-image
top-image: top-place
	IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE_BOXES=$(TOP_WORK)/llr_top_place.boxes \
		$(TOP_CHECK) $(TOP_FLOW)/image_boxes.tcl
	klayout -zz -rd boxes=$(TOP_WORK)/llr_top_place.boxes -rd gds=$(TOP_WORK)/llr_top_place_boxes.gds \
		-rd png=$(TOP_WORK)/llr_top_place.png -r $(TOP_FLOW)/image.py

# Floorplan picture of the finished top
# Partitions, banks, keep-out, fences and the top's cells, as drawn from the
# final database; TOP_IMAGE_LAYOUT_DB names another one.
TOP_IMAGE_LAYOUT_DB ?= $(TOP_RESULTS)/6_final.odb
.PHONY: top-image-layout
top-image-layout:
	IMAGE_DB=$(TOP_IMAGE_LAYOUT_DB) IMAGE_BOXES=$(TOP_WORK)/llr_top_layout.boxes \
		$(TOP_CHECK) $(TOP_FLOW)/image_boxes.tcl
	klayout -zz -rd boxes=$(TOP_WORK)/llr_top_layout.boxes -rd gds=$(TOP_WORK)/llr_top_layout_boxes.gds \
		-rd png=$(TOP_WORK)/llr_top_layout.png -r $(TOP_FLOW)/image.py

# Close-up of the packer fence after the clock tree
# TOP_IMAGE_PACKER_DB names another database, for instance an earlier run's.
TOP_IMAGE_PACKER_DB ?= $(TOP_RESULTS)/4_cts.odb
TOP_IMAGE_PACKER = $(TOP_WORK)/llr_top_packer
.PHONY: top-image-packer
top-image-packer:
	IMAGE_DB=$(TOP_IMAGE_PACKER_DB) IMAGE_BOXES=$(TOP_IMAGE_PACKER).boxes TOP_FLOW=$(TOP_FLOW) \
		$(TOP_CHECK) $(TOP_FLOW)/image_packer_boxes.tcl
	klayout -zz -rd boxes=$(TOP_IMAGE_PACKER).boxes -rd gds=$(TOP_IMAGE_PACKER).gds \
		-rd png=$(TOP_IMAGE_PACKER).png -rd scheme=packer -r $(TOP_FLOW)/image.py

# Picture of the routed top, from its GDS
.PHONY: top-image-final
top-image-final: top-final
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd png=$(TOP_WORK)/llr_top_final.png -r $(TOP_FLOW)/image_final.py

# Early sign-off on the placed top
.PHONY: top-signoff-early
top-signoff-early: top-place
	cd $(TOP_ROOT) && signoff run signoff/llr_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff_early_top
