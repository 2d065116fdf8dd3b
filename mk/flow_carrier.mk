# Carrier partition flow targets

CARRIER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CARRIER_ROOT)/flow/common.mk

# A trial with LANES on the command line builds in a variant of its own
CARRIER_VARIANT = $(if $(LANES),lanes$(LANES),base)
CARRIER_CONFIG = $(CARRIER_ROOT)/flow/llr_carrier/config.mk
CARRIER_WORK = $(CARRIER_ROOT)/build/llr_carrier
CARRIER_RESULTS = $(CARRIER_WORK)/results/asap7/llr_carrier/$(CARRIER_VARIANT)
CARRIER_REPORTS = $(CARRIER_WORK)/reports/asap7/llr_carrier/$(CARRIER_VARIANT)
CARRIER_STAMPS = $(CARRIER_WORK)/stamps/$(CARRIER_VARIANT)
# ORFS runs in serial (-j1): its targets named on one command line, such as
# do-yosys and do-1_synth, depend on each other only through files, so a
# parallel make above it would start the second before the first has written
# its netlist (seen in CI: synth_odb.tcl could not read 1_2_yosys.v).
CARRIER_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CARRIER_CONFIG) \
	WORK_HOME=$(CARRIER_WORK) FLOW_VARIANT=$(CARRIER_VARIANT) $(if $(LANES),LANES=$(LANES)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stage inputs
# The flow reads flow.sdc, which sources carrier.tcl and budgets.tcl; func.sdc
# and shift.sdc serve sign-off and the views only.
CARRIER_FLOW_CONSTRAINTS = flow.sdc carrier.tcl budgets.tcl
# A stage reruns when the content of its inputs or of the stage before it
# changes, never for a date. Each stage reads its own section of config.mk.
carrier_section = awk -v want='$(1)' 'BEGIN { section = "head" } \
	/^\# (Synthesis|Constraints|Floorplan|Placement|Timing repair|Clock tree|Routing|Finish)$$/ { section = substr($$0, 3) } \
	section ~ ("^(" want ")$$") { print }' $(CARRIER_CONFIG)
CARRIER_SYNTH_INPUTS = $(call carrier_section,head|Synthesis|Constraints); \
	cat $(CARRIER_ROOT)/flow/common.mk $(sort $(wildcard $(CARRIER_ROOT)/rtl/carrier/*.sv)) \
	$(CARRIER_ROOT)/rtl/common/llr_clk_gate.sv $(CARRIER_ROOT)/rtl/common/llr_sram_256x64.sv \
	$(addprefix $(CARRIER_ROOT)/constraints/llr_carrier/,$(CARRIER_FLOW_CONSTRAINTS)); \
	echo "$(LANES) $(FLOW_DONT_USE) $(FLOW_HOME)"
CARRIER_FLOORPLAN_INPUTS = cat $(CARRIER_STAMPS)/synth; $(call carrier_section,Floorplan|Timing repair); \
	cat $(addprefix $(CARRIER_ROOT)/flow/llr_carrier/,pins.tcl macros.tcl pdn.tcl scan_swap.tcl)
CARRIER_PLACE_INPUTS = cat $(CARRIER_STAMPS)/floorplan; $(call carrier_section,Placement); \
	cat $(addprefix $(CARRIER_ROOT)/flow/llr_carrier/,scan_stitch.tcl place_repair.tcl)
CARRIER_CTS_INPUTS = cat $(CARRIER_STAMPS)/place; $(call carrier_section,Clock tree); \
	cat $(addprefix $(CARRIER_ROOT)/flow/llr_carrier/,cts_before.tcl cts_after.tcl)
CARRIER_ROUTE_INPUTS = cat $(CARRIER_STAMPS)/cts; $(call carrier_section,Routing)
CARRIER_FINAL_INPUTS = cat $(CARRIER_STAMPS)/route; $(call carrier_section,Finish)

# Run one stage if its inputs changed
# Arguments: stage, command that prints its inputs, ORFS targets, result file.
# A lock serializes runs of one variant, because two makes started together
# would otherwise write the same results.
carrier_run = @mkdir -p $(CARRIER_STAMPS); \
	exec 9> $(CARRIER_STAMPS)/.lock; flock 9; \
	hash=$$( { $(2); } | sha256sum | cut -c1-16 ); \
	if [ "$$hash" = "$$(cat $(CARRIER_STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(4) ]; then \
		echo "llr_carrier $(1) ($(CARRIER_VARIANT)): inputs unchanged, result kept"; \
	else \
		echo "llr_carrier $(1) ($(CARRIER_VARIANT)): running, inputs $$hash"; \
		rm -f $(CARRIER_STAMPS)/$(1); \
		$(CARRIER_ORFS) $(3) && echo $$hash > $(CARRIER_STAMPS)/$(1); \
	fi

# Stages
.PHONY: carrier-synth carrier-floorplan carrier-place carrier-cts carrier-route carrier-final carrier-abstract
carrier-synth:
	$(call carrier_run,synth,$(CARRIER_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(CARRIER_RESULTS)/1_synth.odb)

carrier-floorplan: carrier-synth
	$(call carrier_run,floorplan,$(CARRIER_FLOORPLAN_INPUTS),do-floorplan,$(CARRIER_RESULTS)/2_floorplan.odb)

carrier-place: carrier-floorplan
	$(call carrier_run,place,$(CARRIER_PLACE_INPUTS),do-place,$(CARRIER_RESULTS)/3_place.odb)

carrier-cts: carrier-place
	$(call carrier_run,cts,$(CARRIER_CTS_INPUTS),do-cts,$(CARRIER_RESULTS)/4_cts.odb)

carrier-route: carrier-cts
	$(call carrier_run,route,$(CARRIER_ROUTE_INPUTS),do-route,$(CARRIER_RESULTS)/5_route.odb)

carrier-final: carrier-route
	$(call carrier_run,final,$(CARRIER_FINAL_INPUTS),do-finish do-gds,$(CARRIER_RESULTS)/6_final.gds)

carrier-abstract: carrier-final
	$(CARRIER_ORFS) do-generate_abstract

# Trial synthesis at both lane counts
.PHONY: carrier-trial
carrier-trial:
	$(MAKE) -f $(CARRIER_ROOT)/mk/flow_carrier.mk carrier-synth LANES=1
	$(MAKE) -f $(CARRIER_ROOT)/mk/flow_carrier.mk carrier-synth LANES=2
	@for variant in lanes1 lanes2; do \
		echo "llr_carrier $$variant: $$(grep -m1 -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Number of cells' \
			$(CARRIER_WORK)/reports/asap7/llr_carrier/$$variant/synth_stat.txt)"; \
	done

# Utilization by the project's definition, beside sign-off's figure
# This and the picture read the databases as they stand, without a rebuild.
.PHONY: carrier-utilization
carrier-utilization:
	UTILIZATION_SYNTH=$(CARRIER_RESULTS)/1_synth.odb UTILIZATION_LAYOUT=$(CARRIER_RESULTS)/2_floorplan.odb \
	UTILIZATION_TARGET=54 UTILIZATION_TOLERANCE=1 UTILIZATION_HALO=2 \
	openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(CARRIER_ROOT)/scripts/check_utilization.tcl

# Picture of the placed partition
.PHONY: carrier-image
carrier-image:
	IMAGE_DATABASE=$(CARRIER_RESULTS)/3_place.odb IMAGE_DEF=$(CARRIER_WORK)/llr_carrier_placed.def \
	openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(CARRIER_ROOT)/flow/llr_carrier/image.tcl
	IMAGE_DEF=$(CARRIER_WORK)/llr_carrier_placed.def IMAGE_FILE=$(CARRIER_WORK)/llr_carrier_placed.png \
	klayout -zz -r $(CARRIER_ROOT)/flow/llr_carrier/image.py

# Picture of the final partition
# Memories, demap lane cells, other cells and pins, drawn from the final
# database; CARRIER_IMAGE_LAYOUT_DB names another one.
CARRIER_IMAGE_LAYOUT_DB ?= $(CARRIER_RESULTS)/6_final.odb
CARRIER_IMAGE_LAYOUT_PNG ?= $(CARRIER_WORK)/llr_carrier_layout.png
.PHONY: carrier-image-layout
carrier-image-layout:
	@mkdir -p $(CARRIER_WORK)
	IMAGE_DB=$(CARRIER_IMAGE_LAYOUT_DB) IMAGE_BOXES=$(CARRIER_WORK)/llr_carrier_layout.boxes \
	openroad -no_init -no_splash -exit -threads 2 $(CARRIER_ROOT)/flow/llr_carrier/image_boxes.tcl
	klayout -zz -rd boxes=$(CARRIER_WORK)/llr_carrier_layout.boxes -rd gds=$(CARRIER_WORK)/llr_carrier_layout_boxes.gds \
		-rd png=$(abspath $(CARRIER_IMAGE_LAYOUT_PNG)) -rd scheme=carrier -r $(CARRIER_ROOT)/flow/llr_top/image.py

# Run an analysis script in the flow's environment (CARRIER_SCRIPT=path)
.PHONY: carrier-run
carrier-run:
	$(CARRIER_ORFS) run RUN_SCRIPT=$(abspath $(CARRIER_SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(CARRIER_SCRIPT)))
