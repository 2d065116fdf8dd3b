# Checks run on every landing

CI_OUT = build/ci
CI_CARRIER_PLACED = build/llr_carrier/results/asap7/llr_carrier/base/3_place.odb
CI_TOP_SYNTH = build/llr_top/results/asap7/llr_top/base/1_2_yosys.v

# Each step records its result; the summary line counts them
ci_step = @mkdir -p $(CI_OUT); \
	echo "=== ci: $(1)"; \
	if $(2); then echo "PASS $(1)" >> $(CI_OUT)/results; echo "ci: $(1) passed"; \
	else echo "FAIL $(1)" >> $(CI_OUT)/results; echo "ci: $(1) FAILED"; fi

.PHONY: ci ci-function ci-flow ci-summary
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	$(call ci_step,lock,signoff lock)
	$(call ci_step,lint,$(MAKE) --no-print-directory lint)
	$(call ci_step,bench,$(MAKE) --no-print-directory bench)
	$(call ci_step,signoff-function-carrier,signoff run signoff/llr_carrier.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/function_carrier)
	$(call ci_step,signoff-function-top,signoff run signoff/llr_top.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/function_top)
	$(call ci_step,carrier-place,$(MAKE) --no-print-directory carrier-place)
	$(call ci_step,signoff-early-carrier,signoff run signoff/llr_carrier.toml --early $(CI_CARRIER_PLACED) --out $(CI_OUT)/early_carrier)
	$(call ci_step,targets-carrier,$(MAKE) --no-print-directory check-targets-carrier)
	$(call ci_step,vt-carrier,VT_LEVELS=carrier $(MAKE) --no-print-directory check-vt)
	$(call ci_step,top-synth,$(MAKE) --no-print-directory top-synth)
	$(call ci_step,signoff-early-top,signoff run signoff/llr_top.toml --early $(CI_TOP_SYNTH) --out $(CI_OUT)/early_top)
	$(call ci_step,fourstate,FOURSTATE_REQUIRE_NETLIST=1 $(MAKE) --no-print-directory check-fourstate)
	@$(MAKE) --no-print-directory ci-summary

ci-summary:
	@passed=$$(grep -c '^PASS' $(CI_OUT)/results); failed=$$(grep -c '^FAIL' $(CI_OUT)/results); \
	grep '^FAIL' $(CI_OUT)/results || true; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

comma := ,
