# Protocol models

MODEL_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))
MODEL_SRC := $(MODEL_ROOT)/model/protocol
MODEL_OUT := $(MODEL_ROOT)/build/model

RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIMIT := 300

MODELS := llr_east llr_bank_pipe llr_harq
MODEL_FAULTS := llr_east_fault1 llr_east_fault2 llr_east_fault3 \
                llr_bank_pipe_fault1 llr_bank_pipe_fault2 llr_bank_pipe_fault3 \
                $(foreach n,1 2 3 4 5 6 7 8 9 10,llr_harq_fault$(n))

# Error that each seeded fault must raise
expect_llr_east_fault1 := bank swapped while a granted pass is incomplete
expect_llr_east_fault2 := stored beat discarded as another window
expect_llr_east_fault3 := deadlock
expect_llr_bank_pipe_fault1 := second grant to one carrier in one bank
expect_llr_bank_pipe_fault2 := bank swapped while a granted pass is incomplete
expect_llr_bank_pipe_fault3 := bank swapped in the cycle of a grant
expect_llr_harq_fault1 := deadlock
expect_llr_harq_fault2 := intact stored beat not combined with its own data beat
expect_llr_harq_fault3 := retransmission window after a broken stream not combined from its own first stored beat
expect_llr_harq_fault4 := data beat without a stored beat lacks the error flag
expect_llr_harq_fault5 := data combined with another window's stored beat
expect_llr_harq_fault6 := window not whole and in order on harq_out
expect_llr_harq_fault7 := left-over stored beat combined with a later window
expect_llr_harq_fault8 := liveness property .quiescence reachable. violated
expect_llr_harq_fault9 := new-data beat combined or flagged
expect_llr_harq_fault10 := error flag cleared within an ended stream

# Check fault 8 without the deadlock search, so that its stuck states reach
# the liveness check
rumur_flags_llr_harq_fault8 := --deadlock-detection off

# Seeded faults that no port can show, under which every check must pass
MODEL_UNSEEN := llr_bank_pipe_fault4

MODEL_RUNS := $(MODELS) $(MODEL_FAULTS) $(MODEL_UNSEEN)

.PHONY: model model-tools model-clean FORCE
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).m $(MODEL_OUT)/$(run).c $(MODEL_OUT)/$(run).bin)

model: model-tools $(MODELS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAULTS:%=$(MODEL_OUT)/%.caught) \
       $(MODEL_UNSEEN:%=$(MODEL_OUT)/%.pass)
	@echo "model: all protocol checks passed, every seeded fault caught or, where no port shows it, passed"

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# Copy each model, and seed a fault by setting its VARIANT constant
$(MODEL_OUT)/%.m: $(MODEL_SRC)/%.m | model-tools
	cp $< $@

$(MODEL_OUT)/llr_east_fault%.m: $(MODEL_SRC)/llr_east.m | model-tools
	sed 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@
	grep -q '^  VARIANT: $*;' $@

$(MODEL_OUT)/llr_bank_pipe_fault%.m: $(MODEL_SRC)/llr_bank_pipe.m | model-tools
	sed 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@
	grep -q '^  VARIANT: $*;' $@

$(MODEL_OUT)/llr_harq_fault%.m: $(MODEL_SRC)/llr_harq.m | model-tools
	sed 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@
	grep -q '^  VARIANT: $*;' $@

# Generate and compile the verifier
$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	@echo "model: $* generating verifier"
	$(RUMUR) --quiet --threads 1 $(rumur_flags_$*) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	@echo "model: $* compiling"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a model that must pass
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin FORCE
	@rm -f $@
	@echo "model: $* checking, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep "states, .* rules fired" $(MODEL_OUT)/$*.log | tail -n 1 | sed "s/^[[:space:]]*/model: $* /"; \
	if [ $$status -eq 124 ]; then echo "model: $* FAIL, cut off after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$*.log; then \
	  grep -A2 "error trace for the error\|not hit\|violated" $(MODEL_OUT)/$*.log | head -n 8; \
	  echo "model: $* FAIL, exit $$status after $$seconds s, see $(MODEL_OUT)/$*.log"; exit 1; fi; \
	echo "model: $* PASS in $$seconds s"
	@touch $@

# Run a seeded fault that must fail with its own error
$(MODEL_OUT)/%.caught: $(MODEL_OUT)/%.bin FORCE
	@rm -f $@
	@echo "model: $* checking seeded fault, expecting \"$(expect_$*)\""
	@test -n "$(expect_$*)" || { echo "model: $* has no expected error"; exit 1; }
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model: $* FAIL, cut off after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -A2 "error trace for the error\|violated" $(MODEL_OUT)/$*.log | grep -q "$(expect_$*)"; then \
	  echo "model: $* FAIL, the seeded fault was not caught as expected (exit $$status)"; exit 1; fi; \
	echo "model: $* caught as expected in $$seconds s"
	@touch $@

FORCE:

model-clean:
	rm -rf $(MODEL_OUT)
