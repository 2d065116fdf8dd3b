# Project checks beside sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT = $(CHECKS_ROOT)/build/checks
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads 2

# Databases and reports of the flow, as the flow targets name them
CHECKS_CARRIER_RESULTS = $(or $(CARRIER_RESULTS),$(CHECKS_ROOT)/build/llr_carrier/results/asap7/llr_carrier/base)
CHECKS_CARRIER_REPORTS = $(or $(CARRIER_REPORTS),$(CHECKS_ROOT)/build/llr_carrier/reports/asap7/llr_carrier/base)
CHECKS_TOP_RESULTS = $(or $(TOP_RESULTS),$(CHECKS_ROOT)/build/llr_top/results/asap7/llr_top/base)
CHECKS_TOP_REPORTS = $(or $(TOP_REPORTS),$(CHECKS_ROOT)/build/llr_top/reports/asap7/llr_top/base)
CHECKS_CARRIER_DB ?= $(CHECKS_CARRIER_RESULTS)/3_place.odb
CHECKS_TOP_DB ?= $(CHECKS_TOP_RESULTS)/3_place.odb

# Run a command that must fail, and require its expected message
# Arguments: name, log file, expected text (grep -E), command.
checks_expect_failure = @mkdir -p $(dir $(2)); \
	echo "$(1): running on its seeded bad input, which must fail"; \
	$(4) > $(2) 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(1): FAIL, the check passed its bad input, see $(2)"; exit 1; fi; \
	if ! grep -q -E '$(3)' $(2); then echo "$(1): FAIL, exit $$status without the expected failure '$(3)', see $(2)"; exit 1; fi; \
	grep -E '$(3)' $(2) | head -n 3; \
	echo "$(1): failed on its bad input, as it must"

.PHONY: checks checks-selftest
checks: check-fourstate check-scan check-targets-carrier check-targets-top check-vt

checks-selftest: check-fourstate-selftest check-scan-selftest check-targets-carrier-selftest \
	check-targets-top-selftest check-vt-selftest check-ir-share-selftest

# Four-state reset runs
# The netlist runs follow synthesis; FOURSTATE_REQUIRE_NETLIST=1 makes a missing one fail.
.PHONY: check-fourstate check-fourstate-selftest
check-fourstate:
	@echo "check-fourstate: RTL of both levels, and their synthesized netlists where they exist"
	FOURSTATE_CARRIER_NETLIST=$(CHECKS_CARRIER_RESULTS)/1_2_yosys.v FOURSTATE_TOP_NETLIST=$(CHECKS_TOP_RESULTS)/1_2_yosys.v \
		$(CHECKS_ROOT)/scripts/fourstate.sh all

# Seed a copy of the RTL with the reset of llr_valid removed
FOURSTATE_SEEDED = $(CHECKS_OUT)/fourstate_seeded
check-fourstate-selftest:
	@echo "check-fourstate-selftest: copying the RTL without the reset of llr_valid"
	@rm -rf $(FOURSTATE_SEEDED) && mkdir -p $(FOURSTATE_SEEDED) && cp -r $(CHECKS_ROOT)/rtl $(FOURSTATE_SEEDED)/
	@sed -i '/^ *llr_valid <= 1.b0;$$/d' $(FOURSTATE_SEEDED)/rtl/carrier/llr_read_seq.sv
	@removed=$$(diff $(CHECKS_ROOT)/rtl/carrier/llr_read_seq.sv $(FOURSTATE_SEEDED)/rtl/carrier/llr_read_seq.sv | grep -c '^<'); \
	if [ "$$removed" != 1 ]; then echo "check-fourstate-selftest: FAIL, the seed removed $$removed lines, not 1"; exit 1; fi
	$(call checks_expect_failure,check-fourstate-selftest,$(FOURSTATE_SEEDED)/selftest.log,llr_carrier cycle [0-9]+ after reset: llr_valid is x,\
		$(CHECKS_ROOT)/scripts/fourstate.sh --rtl-root $(FOURSTATE_SEEDED) --out $(FOURSTATE_SEEDED) carrier-rtl)

# Scan shift simulation
# The top runs once its placed database exists; SCAN_REQUIRE_TOP=1 makes a missing one fail.
.PHONY: check-scan check-scan-selftest
check-scan:
	@echo "check-scan: chains of the placed partition$(if $(wildcard $(CHECKS_TOP_DB)), and of the placed top)"
	@$(if $(or $(wildcard $(CHECKS_TOP_DB)),$(filter 1,$(SCAN_REQUIRE_TOP))),,echo "check-scan: top not run, no placed database $(CHECKS_TOP_DB) yet")
	SCAN_CARRIER_DB=$(CHECKS_CARRIER_DB) SCAN_CARRIER_CHAINS=$(CHECKS_CARRIER_REPORTS)/scan_chains.tsv \
	SCAN_TOP_DB=$(CHECKS_TOP_DB) SCAN_TOP_CHAINS=$(CHECKS_TOP_REPORTS)/scan_chains.tsv \
		$(CHECKS_ROOT)/scripts/scan_shift.sh --out $(CHECKS_OUT)/scan carrier \
		$(if $(or $(wildcard $(CHECKS_TOP_DB)),$(filter 1,$(SCAN_REQUIRE_TOP))),top)

# Leave one flop out of chain 0 of the placed partition's netlist
SCAN_SEEDED = $(CHECKS_OUT)/scan_seeded
check-scan-selftest:
	@echo "check-scan-selftest: writing the placed partition's netlist with one flop left out of chain 0"
	@mkdir -p $(SCAN_SEEDED)
	CASE_DB=$(CHECKS_CARRIER_DB) CASE_CHAINS=$(CHECKS_CARRIER_REPORTS)/scan_chains.tsv CASE_OUT=$(SCAN_SEEDED)/skip_flop.v \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/scan/skip_flop.tcl
	$(call checks_expect_failure,check-scan-selftest,$(SCAN_SEEDED)/selftest.log,chain 0 FAIL,\
		SCAN_CARRIER_CHAINS=$(CHECKS_CARRIER_REPORTS)/scan_chains.tsv \
		$(CHECKS_ROOT)/scripts/scan_shift.sh --out $(SCAN_SEEDED) --carrier-netlist $(SCAN_SEEDED)/skip_flop.v carrier)

# Floorplan and scan targets on the placed databases
.PHONY: check-targets-carrier check-targets-top check-targets-carrier-selftest check-targets-top-selftest
check-targets-carrier:
	@echo "check-targets-carrier: $(CHECKS_CARRIER_DB)"
	TARGETS_LEVEL=llr_carrier TARGETS_DB=$(CHECKS_CARRIER_DB) TARGETS_SYNTH=$(CHECKS_CARRIER_RESULTS)/1_synth.odb \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_targets.tcl

check-targets-top:
	@echo "check-targets-top: $(CHECKS_TOP_DB)"
	TARGETS_LEVEL=llr_top TARGETS_DB=$(CHECKS_TOP_DB) $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_targets.tcl

# Each case edits a copy of the placed database in build/checks/targets_cases
TARGETS_CASES = $(CHECKS_OUT)/targets_cases
check-targets-carrier-selftest:
	@mkdir -p $(TARGETS_CASES)
	@echo "check-targets-carrier-selftest: sym_valid moved to the north edge"
	CASE_DB=$(CHECKS_CARRIER_DB) CASE_OUT=$(TARGETS_CASES)/pin_north.odb \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/targets/pin_north.tcl
	$(call checks_expect_failure,check-targets-carrier-selftest,$(TARGETS_CASES)/pin_north.log,pin sides. west_third: FAIL.*sym_valid off the south edge,\
		TARGETS_LEVEL=llr_carrier TARGETS_DB=$(TARGETS_CASES)/pin_north.odb TARGETS_SYNTH=$(CHECKS_CARRIER_RESULTS)/1_synth.odb \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_targets.tcl)
	@echo "check-targets-carrier-selftest: chain 1 left open at its first flop"
	CASE_DB=$(CHECKS_CARRIER_DB) CASE_OUT=$(TARGETS_CASES)/chain_open.odb \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/targets/chain_open.tcl
	$(call checks_expect_failure,check-targets-carrier-selftest,$(TARGETS_CASES)/chain_open.log,chains. chain 1: FAIL,\
		TARGETS_LEVEL=llr_carrier TARGETS_DB=$(TARGETS_CASES)/chain_open.odb TARGETS_SYNTH=$(CHECKS_CARRIER_RESULTS)/1_synth.odb \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_targets.tcl)

check-targets-top-selftest:
	@mkdir -p $(TARGETS_CASES)
	@echo "check-targets-top-selftest: M3 blockage over the keep-out removed"
	CASE_DB=$(CHECKS_TOP_DB) CASE_OUT=$(TARGETS_CASES)/keepout_m3.odb \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/targets/keepout_m3.tcl
	$(call checks_expect_failure,check-targets-top-selftest,$(TARGETS_CASES)/keepout_m3.log,keep-outs. M3 blockage: FAIL,\
		TARGETS_LEVEL=llr_top TARGETS_DB=$(TARGETS_CASES)/keepout_m3.odb \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_targets.tcl)

# Threshold voltage mix of each level, from its final database or else its placed one
# VT_LEVELS=carrier narrows the run to one level.
VT_LEVELS ?= carrier top
vt_database = $(firstword $(wildcard $(CHECKS_$(1)_RESULTS)/6_final.odb $(CHECKS_$(1)_RESULTS)/3_place.odb) $(CHECKS_$(1)_RESULTS)/3_place.odb)

.PHONY: check-vt check-vt-selftest
check-vt:
	@status=0; \
	for level in $(VT_LEVELS); do \
		case $$level in \
			carrier) database=$(call vt_database,CARRIER) ;; \
			top) database=$(call vt_database,TOP) ;; \
			*) echo "check-vt: no level $$level"; exit 1 ;; \
		esac; \
		echo "check-vt: $$level"; \
		VT_DB=$$database $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/vt_mix.tcl || status=1; \
	done; \
	exit $$status

check-vt-selftest:
	@mkdir -p $(CHECKS_OUT)/vt_mix
	@echo "check-vt-selftest: partition with 40% of its cells swapped to SLVT"
	CASE_DB=$(call vt_database,CARRIER) CASE_OUT=$(CHECKS_OUT)/vt_mix/slvt_heavy.odb \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/cases/vt_mix/slvt_heavy.tcl
	$(call checks_expect_failure,check-vt-selftest,$(CHECKS_OUT)/vt_mix/slvt_heavy.log,vt_mix: FAIL: SLVT is,\
		VT_DB=$(CHECKS_OUT)/vt_mix/slvt_heavy.odb $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/vt_mix.tcl)

# Static IR drop of both levels
# Each level's sign-off judges its own share. A partition cell sees both drops,
# so their sum must stay within the rail's 3%.
IR_SHARE_CARRIER ?= $(CHECKS_ROOT)/build/signoff/llr_carrier/report.json
IR_SHARE_TOP ?= $(CHECKS_ROOT)/build/signoff/llr_top/report.json
.PHONY: check-ir-share check-ir-share-selftest
check-ir-share:
	python3 $(CHECKS_ROOT)/scripts/ir_share.py $(IR_SHARE_CARRIER) $(IR_SHARE_TOP)

check-ir-share-selftest:
	$(call checks_expect_failure,check-ir-share-selftest,$(CHECKS_OUT)/ir_share/selftest.log,ir_share: FAIL static drop,\
		python3 $(CHECKS_ROOT)/scripts/ir_share.py $(CHECKS_ROOT)/tests/cases/ir_share/llr_carrier.json \
		$(CHECKS_ROOT)/tests/cases/ir_share/llr_top.json)
