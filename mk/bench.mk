# Testbench runs

.PHONY: bench bench-carrier bench-top
bench: eco-sources
	scripts/run_bench.sh all

bench-carrier:
	scripts/run_bench.sh carrier

bench-top: eco-sources
	scripts/run_bench.sh top
