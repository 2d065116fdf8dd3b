# Make rules of the functional ECO of release 1.1 on release 1.0's layout
# These rules are not part of the build or of CI: release 1.1 is laid out
# from its own RTL by the flow in mk/. They run at commit 6104c9f, where mk/
# included them as mk/release.mk and rtl/ held release 1.0's RTL.

# Sources of release 1.1

# The RTL, bench and model of release 1.0 stay as they are, so that make
# rebuilds its layout. Release 1.1 changes them by the patches in eco/, which
# are applied in name order to a copy of rtl/, tb/ and model/. The copy is
# replaced only when its content changes, so later steps see the same files.
ECO_SOURCES = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources:
	@rm -rf $(ECO_SOURCES).new && mkdir -p $(ECO_SOURCES).new
	@cp -r rtl tb model $(ECO_SOURCES).new/
	@for patch_file in $(ECO_PATCHES); do \
		echo "eco-sources: applying $$patch_file"; \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -p1 \
			-d $(ECO_SOURCES).new < $$patch_file || { echo "eco-sources: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	@if [ -d $(ECO_SOURCES) ] && diff -r -q $(ECO_SOURCES) $(ECO_SOURCES).new > /dev/null; then \
		rm -rf $(ECO_SOURCES).new; echo "eco-sources: $(ECO_SOURCES) unchanged"; \
	else \
		rm -rf $(ECO_SOURCES) && mv $(ECO_SOURCES).new $(ECO_SOURCES) && echo "eco-sources: $(ECO_SOURCES) written"; \
	fi

# Functional ECO of release 1.1
# The ECO starts from release 1.0's final top (make top-final, rebuilt from
# the frozen RTL and scripts) and leaves the partitions, the banks, the pins,
# the outline and the power grid as they are. Its results stand beside
# release 1.0's in the flow variant function_eco.
TOP_FUNCTION_VARIANT = function_eco
TOP_FUNCTION_RESULTS = $(TOP_WORK)/results/asap7/llr_top/$(TOP_FUNCTION_VARIANT)
TOP_FUNCTION_ORFS = $(TOP_ORFS_TREE) FLOW_VARIANT=$(TOP_FUNCTION_VARIANT)
TOP_FUNCTION_SOURCES = $(TOP_ROOT)/$(ECO_SOURCES)/rtl
TOP_FUNCTION_VERILOG = $(sort $(wildcard $(TOP_FUNCTION_SOURCES)/top/*.sv)) \
	$(sort $(wildcard $(TOP_FUNCTION_SOURCES)/common/*.sv)) \
	$(TOP_FUNCTION_SOURCES)/carrier/llr_carrier_pkg.sv \
	$(filter-out %/llr_carrier_pkg.sv,$(sort $(wildcard $(TOP_FUNCTION_SOURCES)/carrier/*.sv)))

# Synthesize release 1.1's RTL as release 1.0's was synthesized
TOP_FUNCTION_SYNTH_INPUTS = $(call top_section,head|Synthesis); \
	cat $(TOP_ROOT)/flow/common.mk $(TOP_FUNCTION_VERILOG) $(TOP_ROOT)/constraints/llr_top/flow.sdc \
	$(TOP_FLOW)/synth_blackbox.tcl; \
	echo "$(FLOW_DONT_USE) $(FLOW_HOME)"

.PHONY: top-function-synth
top-function-synth: eco-sources
	$(call top_run,function-synth,$(TOP_FUNCTION_SYNTH_INPUTS),\
		$(TOP_FUNCTION_ORFS) VERILOG_FILES='$(TOP_FUNCTION_VERILOG)' do-yosys-canonicalize do-yosys,\
		$(TOP_FUNCTION_RESULTS)/1_2_yosys.v)

# Find the edits, apply them and check the result
# Yosys flattens both netlists with the Liberty of every cell kind, and
# function_patch.py compares them by simulation (see doc/release.rst).
# function_eco.tcl applies the edits to a copy of release 1.0's final
# database, places the new cells in their fence with every other cell locked,
# and routes the changed nets. The patched netlist is then compared with the
# new one again, on other random values, and must need no edit. Its copy
# renames the nets of new input buffers, which share the buffer's name, since
# Yosys takes no cell and wire of one name.
TOP_FUNCTION_LIBERTY = $(sort $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
TOP_FUNCTION_WORK = $(TOP_WORK)/function_eco
TOP_FUNCTION_ROUTE_ITERATIONS ?= 16
TOP_FUNCTION_ROUTE_ATTEMPTS ?= 3
TOP_FUNCTION_THREADS ?= $(FLOW_THREADS)

TOP_FUNCTION_PATCH_INPUTS = cat $(TOP_STAMPS)/final $(TOP_STAMPS)/function-synth; \
	cat $(addprefix $(TOP_FLOW)/,function_patch.py function_netlists.tcl function_eco.tcl eco_route.tcl \
		route_before.tcl cts_legalize.tcl fences.tcl geometry.tcl); \
	$(call top_section,Routing); \
	echo "$(TOP_FUNCTION_ROUTE_ITERATIONS) $(TOP_FUNCTION_ROUTE_ATTEMPTS) threads $(TOP_FUNCTION_THREADS)" \
		"$(TOP_FUNCTION_LIBERTY) $(FLOW_DONT_USE) $(FLOW_HOME)"

TOP_FUNCTION_PATCH_BUILD = rm -rf $(TOP_FUNCTION_WORK) && mkdir -p $(TOP_FUNCTION_WORK) && \
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FUNCTION_RESULTS)/7_0_release_1_0.odb && \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FUNCTION_RESULTS)/7_0_release_1_0.sdc && \
	FUNCTION_LIBERTY='$(TOP_FUNCTION_LIBERTY) $(TOP_CARRIER_VIEWS)/llr_carrier_slow.lib' \
	FUNCTION_NEW=$(TOP_FUNCTION_RESULTS)/1_2_yosys.v FUNCTION_DATABASE=$(TOP_RESULTS)/6_final.v \
	FUNCTION_WORK=$(TOP_FUNCTION_WORK) yosys -q -c $(TOP_FLOW)/function_netlists.tcl && \
	$(PYTHON_EXE) $(TOP_FLOW)/function_patch.py --new $(TOP_FUNCTION_WORK)/new.json \
		--db $(TOP_FUNCTION_WORK)/database.json --liberty $(TOP_FUNCTION_LIBERTY) --inserted 'scan_out*' \
		--patch $(TOP_FUNCTION_WORK)/edits.txt --report $(TOP_FUNCTION_WORK)/report.txt && \
	$(TOP_FUNCTION_ORFS) FLOW_THREADS=$(TOP_FUNCTION_THREADS) run RUN_SCRIPT=$(TOP_FLOW)/function_eco.tcl \
		RUN_LOG_NAME_STEM=7_1_function FUNCTION_START=7_0_release_1_0.odb FUNCTION_START_SDC=7_0_release_1_0.sdc \
		FUNCTION_EDITS=$(TOP_FUNCTION_WORK)/edits.txt FUNCTION_RESULT=7_1_function \
		FUNCTION_ROUTE_ITERATIONS=$(TOP_FUNCTION_ROUTE_ITERATIONS) \
		FUNCTION_ROUTE_ATTEMPTS=$(TOP_FUNCTION_ROUTE_ATTEMPTS) && \
	$(TOP_FUNCTION_VERIFY)
TOP_FUNCTION_VERIFY = mkdir -p $(TOP_FUNCTION_WORK)/verify && \
	sed -E 's/^( *wire eco_input_[0-9]+);/\1_net;/; s/\((eco_input_[0-9]+)\)/(\1_net)/' \
		$(TOP_FUNCTION_RESULTS)/7_1_function.v > $(TOP_FUNCTION_WORK)/verify/patched.v && \
	FUNCTION_LIBERTY='$(TOP_FUNCTION_LIBERTY) $(TOP_CARRIER_VIEWS)/llr_carrier_slow.lib' \
	FUNCTION_NEW=$(TOP_FUNCTION_RESULTS)/1_2_yosys.v FUNCTION_DATABASE=$(TOP_FUNCTION_WORK)/verify/patched.v \
	FUNCTION_WORK=$(TOP_FUNCTION_WORK)/verify yosys -q -c $(TOP_FLOW)/function_netlists.tcl && \
	$(PYTHON_EXE) $(TOP_FLOW)/function_patch.py --new $(TOP_FUNCTION_WORK)/verify/new.json \
		--db $(TOP_FUNCTION_WORK)/verify/database.json --liberty $(TOP_FUNCTION_LIBERTY) --inserted 'scan_out*' \
		--patch $(TOP_FUNCTION_WORK)/verify/edits.txt --report $(TOP_FUNCTION_WORK)/verify/report.txt \
		--seed 2 --verify && \
	test -f $(TOP_FUNCTION_RESULTS)/7_1_function.odb

# Repair timing with release 1.0's timing ECO and its settings
TOP_FUNCTION_TIMING_INPUTS = cat $(TOP_STAMPS)/function-patch; \
	$(call top_section,Timing repair|Routing); \
	cat $(addprefix $(TOP_FLOW)/,eco.tcl eco_route.tcl route_before.tcl cts_legalize.tcl \
		fences.tcl geometry.tcl cts_report.tcl) $(TOP_ECO_SDC) $(TOP_ECO_BUDGETS) \
		$(TOP_CARRIER_VIEWS)/llr_carrier_slow_port_arrival.txt $(TOP_CARRIER_VIEWS)/llr_carrier_fast_port_arrival.txt; \
	echo "$(TOP_ECO_ARGS) threads $(TOP_FUNCTION_THREADS) $(FLOW_DONT_USE) $(FLOW_HOME)"

TOP_FUNCTION_TIMING_BUILD = rm -f $(TOP_FUNCTION_RESULTS)/7_2_timing.odb $(TOP_FUNCTION_RESULTS)/7_2_timing.sdc && \
	$(TOP_FUNCTION_ORFS) FLOW_THREADS=$(TOP_FUNCTION_THREADS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl \
		RUN_LOG_NAME_STEM=7_2_timing $(TOP_ECO_ARGS) \
		ECO_SOURCE=7_1_function ECO_SOURCE_SDC=7_1_function ECO_RESULT=7_2_timing && \
	test -f $(TOP_FUNCTION_RESULTS)/7_2_timing.odb

# Finish as release 1.0 was finished
TOP_FUNCTION_FINAL_INPUTS = cat $(TOP_STAMPS)/function-timing; $(call top_section,Finish); \
	cat $(addprefix $(TOP_FLOW)/,final_after.tcl final_keepout.py cts_report.tcl) $(TOP_ROOT)/constraints/llr_top/func.sdc; \
	sha256sum $(TOP_CARRIER_GDS) $(TOP_RESULTS)/keepout.box

TOP_FUNCTION_FINAL_BUILD = cp $(TOP_FUNCTION_RESULTS)/7_2_timing.odb $(TOP_FUNCTION_RESULTS)/5_route.odb && \
	cp $(TOP_FUNCTION_RESULTS)/7_2_timing.sdc $(TOP_FUNCTION_RESULTS)/5_route.sdc && \
	cp $(TOP_RESULTS)/keepout.box $(TOP_FUNCTION_RESULTS)/keepout.box && \
	$(TOP_FUNCTION_ORFS) do-finish do-gds && \
	klayout -zz -rd gds=$(TOP_FUNCTION_RESULTS)/6_final.gds -rd box=$(TOP_FUNCTION_RESULTS)/keepout.box \
		-r $(TOP_FLOW)/final_keepout.py -rd inject=0,$(TOP_FUNCTION_RESULTS)/6_final.gds

# Trace the scan chains of the finished layout
# The check of scan shift reads the chain order from this file, which the
# stitch stage wrote for release 1.0; the ECO's flops join the chains.
TOP_FUNCTION_REPORTS = $(TOP_WORK)/reports/asap7/llr_top/$(TOP_FUNCTION_VARIANT)
TOP_FUNCTION_CHAINS_INPUTS = cat $(TOP_STAMPS)/function-final $(TOP_FLOW)/scan_chains.tcl
TOP_FUNCTION_CHAINS_BUILD = mkdir -p $(TOP_FUNCTION_REPORTS) && \
	CHAINS_COUNT=4 CHAINS_DB=$(TOP_FUNCTION_RESULTS)/6_final.odb CHAINS_FILE=$(TOP_FUNCTION_REPORTS)/scan_chains.tsv \
	$(TOP_CHECK) $(TOP_FLOW)/scan_chains.tcl

.PHONY: top-function-eco
top-function-eco: top-final top-function-synth
	$(call top_run,function-patch,$(TOP_FUNCTION_PATCH_INPUTS),$(TOP_FUNCTION_PATCH_BUILD),$(TOP_FUNCTION_RESULTS)/7_1_function.odb)
	$(call top_run,function-timing,$(TOP_FUNCTION_TIMING_INPUTS),$(TOP_FUNCTION_TIMING_BUILD),$(TOP_FUNCTION_RESULTS)/7_2_timing.odb)
	$(call top_run,function-final,$(TOP_FUNCTION_FINAL_INPUTS),$(TOP_FUNCTION_FINAL_BUILD),$(TOP_FUNCTION_RESULTS)/6_final.gds)
	$(call top_run,function-chains,$(TOP_FUNCTION_CHAINS_INPUTS),$(TOP_FUNCTION_CHAINS_BUILD),$(TOP_FUNCTION_REPORTS)/scan_chains.tsv)

# Close-ups of the combiner before and after the functional ECO
# Both show the square around the new cells. New cells are red, the
# combiner's own blue, the drain's green and the clock cells dark grey.
.PHONY: top-image-combiner
top-image-combiner:
	rm -f $(TOP_WORK)/llr_top_combiner.frame
	for stage in function_eco base; do \
		database=$(TOP_WORK)/results/asap7/llr_top/$$stage/6_final.odb; \
		IMAGE_DB=$$database IMAGE_BOXES=$(TOP_WORK)/llr_top_combiner_$$stage.boxes \
			IMAGE_NEW=$(TOP_FUNCTION_WORK)/edits.txt IMAGE_FRAME=$(TOP_WORK)/llr_top_combiner.frame \
			$(TOP_CHECK) $(TOP_FLOW)/image_combiner_boxes.tcl || exit 1; \
		klayout -zz -rd boxes=$(TOP_WORK)/llr_top_combiner_$$stage.boxes -rd gds=$(TOP_WORK)/llr_top_combiner_$$stage.gds \
			-rd png=$(TOP_WORK)/llr_top_combiner_$$stage.png -rd scheme=combiner -r $(TOP_FLOW)/image.py || exit 1; \
	done
