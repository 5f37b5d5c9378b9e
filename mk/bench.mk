# Testbench runs

BENCH_DIR := build/bench
BENCH_THREADS ?= 3

.PHONY: bench bench-sim

# Build the bench in Verilator and run every run of design.json
bench:
	python3 tb/run_bench.py --design design.json --build $(BENCH_DIR)/verilator --threads $(BENCH_THREADS) $(if $(RUN),--only $(RUN))

# Run every run in the project's simulator, four-state
bench-sim:
	python3 tb/run_bench.py --design design.json --build $(BENCH_DIR)/sim --simulator "$(SIM_RUN)" $(if $(RUN),--only $(RUN))
