# Testbench runs

.PHONY: bench bench-carrier bench-top
bench:
	scripts/run_bench.sh all

bench-carrier:
	scripts/run_bench.sh carrier

bench-top:
	scripts/run_bench.sh top
