# Checks run on every landing

CI_OUT = build/ci
CI_CARRIER_PLACED = build/llr_carrier/results/asap7/llr_carrier/base/3_place.odb
CI_TOP_SYNTH = build/llr_top/results/asap7/llr_top/base/1_2_yosys.v

# Each step records its result; the summary line counts them
ci_step = mkdir -p $(CI_OUT); \
	echo "=== ci: $(1)"; \
	if $(2); then echo "PASS $(1)" >> $(CI_OUT)/results; echo "ci: $(1) passed"; \
	else echo "FAIL $(1)" >> $(CI_OUT)/results; echo "ci: $(1) FAILED"; fi

# Run the independent chains side by side
# Each lane writes its own log, printed once every lane has ended, so that
# the steps' output stays in order. The partition's placement takes the
# flow's threads; the others are single-threaded tools. The four-state run
# reads both levels' synthesized netlists, so it follows the lanes.
CI_LANES = ci-lane-checks ci-lane-function-top ci-lane-carrier ci-lane-top

.PHONY: ci ci-summary $(CI_LANES)
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(CI_LANES) || true
	@for lane in $(CI_LANES); do echo "=== ci: log of $$lane"; cat $(CI_OUT)/$$lane.log; done
	@$(call ci_step,fourstate,FOURSTATE_REQUIRE_NETLIST=1 $(MAKE) --no-print-directory check-fourstate)
	@$(MAKE) --no-print-directory ci-summary

ci-lane-checks:
	@{ true; \
	$(call ci_step,lock,signoff lock); \
	$(call ci_step,lint,$(MAKE) --no-print-directory lint); \
	$(call ci_step,bench,$(MAKE) --no-print-directory bench); \
	$(call ci_step,signoff-function-carrier,signoff run signoff/llr_carrier.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/function_carrier); \
	} > $(CI_OUT)/$@.log 2>&1

ci-lane-function-top:
	@{ true; \
	$(call ci_step,signoff-function-top,signoff run signoff/llr_top.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/function_top); \
	} > $(CI_OUT)/$@.log 2>&1

ci-lane-carrier:
	@{ true; \
	$(call ci_step,carrier-place,$(MAKE) --no-print-directory carrier-place); \
	$(call ci_step,signoff-early-carrier,signoff run signoff/llr_carrier.toml --early $(CI_CARRIER_PLACED) --out $(CI_OUT)/early_carrier); \
	$(call ci_step,targets-carrier,$(MAKE) --no-print-directory check-targets-carrier); \
	$(call ci_step,vt-carrier,VT_LEVELS=carrier $(MAKE) --no-print-directory check-vt); \
	} > $(CI_OUT)/$@.log 2>&1

ci-lane-top:
	@{ true; \
	$(call ci_step,top-synth,$(MAKE) --no-print-directory top-synth); \
	$(call ci_step,signoff-early-top,signoff run signoff/llr_top.toml --early $(CI_TOP_SYNTH) --out $(CI_OUT)/early_top); \
	} > $(CI_OUT)/$@.log 2>&1

ci-summary:
	@passed=$$(grep -c '^PASS' $(CI_OUT)/results); failed=$$(grep -c '^FAIL' $(CI_OUT)/results); \
	grep '^FAIL' $(CI_OUT)/results || true; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

comma := ,
