# Full build and sign-off of both levels

SIGNOFF_OUT = build/signoff
SIGNOFF_RESULTS = $(SIGNOFF_OUT)/results
SIGNOFF_CARRIER_FINAL = build/llr_carrier/results/asap7/llr_carrier/base/6_final.odb
SIGNOFF_TOP_FINAL = build/llr_top/results/asap7/llr_top/base/6_final.odb

# Each step records its result, and the summary fails if any step failed
signoff_step = @mkdir -p $(SIGNOFF_OUT); \
	echo "=== signoff: $(1)"; \
	if $(2); then echo "PASS $(1)" >> $(SIGNOFF_RESULTS); echo "signoff: $(1) passed"; \
	else echo "FAIL $(1)" >> $(SIGNOFF_RESULTS); echo "signoff: $(1) FAILED"; fi

# Rebuild both levels to GDS, sign them off and run the project's own checks
# The layout steps stop the run when they fail, since every later step reads them.
# The two sign-off runs (the top's reads the partition's report) and the
# project's checks, which read only the layouts, run side by side, each with
# its output kept together; the IR share reads both sign-off runs and follows.
.PHONY: signoff signoff-layout signoff-runs signoff-checks signoff-ir-share signoff-summary
signoff: signoff-layout
	@rm -f $(SIGNOFF_RESULTS)
	@$(MAKE) --no-print-directory -j2 --output-sync=target signoff-runs signoff-checks
	@$(MAKE) --no-print-directory signoff-ir-share
	@$(MAKE) --no-print-directory signoff-summary

signoff-layout:
	$(MAKE) --no-print-directory carrier-final
	$(MAKE) --no-print-directory top-final

# SIGNOFF_RUN_ARGS=--record writes each level's figures to runs/signoff.csv
# instead of comparing them, after a change that moves them.
SIGNOFF_RUN_ARGS ?=
signoff-runs:
	$(call signoff_step,llr_carrier,signoff run signoff/llr_carrier.toml $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT)/llr_carrier)
	$(call signoff_step,llr_top,signoff run signoff/llr_top.toml $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT)/llr_top)

signoff-checks:
	$(call signoff_step,utilization,$(MAKE) --no-print-directory carrier-utilization)
	$(call signoff_step,targets-carrier,$(MAKE) --no-print-directory check-targets-carrier CHECKS_CARRIER_DB=$(SIGNOFF_CARRIER_FINAL))
	$(call signoff_step,targets-top,$(MAKE) --no-print-directory check-targets-top CHECKS_TOP_DB=$(SIGNOFF_TOP_FINAL))
	$(call signoff_step,channels,$(MAKE) --no-print-directory check-channels TOP_CHECK_DB=$(SIGNOFF_TOP_FINAL))
	$(call signoff_step,pin-tracks,$(MAKE) --no-print-directory check-pin-tracks TOP_CHECK_DB=$(SIGNOFF_TOP_FINAL))
	$(call signoff_step,vt,$(MAKE) --no-print-directory check-vt)
	$(call signoff_step,scan,SCAN_REQUIRE_TOP=1 $(MAKE) --no-print-directory check-scan \
		CHECKS_CARRIER_DB=$(SIGNOFF_CARRIER_FINAL) CHECKS_TOP_DB=$(SIGNOFF_TOP_FINAL))
	$(call signoff_step,fourstate,FOURSTATE_REQUIRE_NETLIST=1 $(MAKE) --no-print-directory check-fourstate)
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)

signoff-ir-share:
	$(call signoff_step,ir-share,$(MAKE) --no-print-directory check-ir-share)

signoff-summary:
	@passed=$$(grep -c '^PASS' $(SIGNOFF_RESULTS)); failed=$$(grep -c '^FAIL' $(SIGNOFF_RESULTS)); \
	grep '^FAIL' $(SIGNOFF_RESULTS) || true; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
