# Proofs of the mutant survivors

# The proofs take about three minutes, so CI does not run them.
.PHONY: survivor-proofs survivor-proofs-selftest
survivor-proofs:
	scripts/survivor_proofs.sh

# Show that a missing tool and a proof cut off by its limit both fail
SURVIVOR_CASES = build/survivor_proofs/selftest
survivor-proofs-selftest:
	$(call checks_expect_failure,survivor-proofs-selftest,$(SURVIVOR_CASES)/missing_tool.log,FAIL. z3_missing not found,\
		scripts/survivor_proofs.sh --no-record --out $(SURVIVOR_CASES) --tools "sby yosys z3_missing")
	$(call checks_expect_failure,survivor-proofs-selftest,$(SURVIVOR_CASES)/time_out.log,NOT PROVED. time-out after 5 s,\
		scripts/survivor_proofs.sh --no-record --out $(SURVIVOR_CASES) --limit 5 read_seq_354.proof)
