# Ubrique-LLR build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export ROOT

.DEFAULT_GOAL := help

# Threads
# Every flow stage runs on 8 threads, as the recorded layouts were built; the
# placer, the tree builder and the router repeat their results exactly only at
# the same count. flow/common.mk's own default serves a direct call of the flow.
export FLOW_THREADS ?= 8

include $(sort $(wildcard $(ROOT)/mk/*.mk))

# RTL file lists, packages first
RTL_COMMON = $(addprefix rtl/common/,llr_clk_gate.sv llr_sram_256x64.sv llr_sram_256x256.sv llr_sync.sv)
RTL_CARRIER = rtl/carrier/llr_carrier_pkg.sv $(filter-out rtl/carrier/llr_carrier_pkg.sv,$(sort $(wildcard rtl/carrier/*.sv)))
RTL_TOP = $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS = $(sort $(wildcard tb/models/*.sv))

# Lint both levels
.PHONY: lint
lint:
	@echo "lint: llr_carrier"
	verilator --lint-only -Wall --top-module llr_carrier $(RTL_COMMON) $(RTL_CARRIER) $(SIM_MODELS)
	@echo "lint: llr_top"
	verilator --lint-only -Wall --top-module llr_top $(RTL_COMMON) $(RTL_CARRIER) $(RTL_TOP) $(SIM_MODELS)

.PHONY: help
help:
	@echo "make ci        the checks that CI runs on every landing"
	@echo "make lint      Verilator lint of both levels"
