# Testbench runs: Verilator builds the bench as sign-off does, Poppy runs it in four states
SIM_DIR := $(BUILD)/tb
SIM_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TOP := zfsq_tb
BENCH_FILES := tb/zfsq_tb.sv
BENCH_SOURCES := $(wildcard tb/*.sv tb/*.svh) $(wildcard macros/*.sv) $(RTL_FILES)
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
TEST ?= workload
PERIOD_NS ?= 0.909

.PHONY: sim-build sim-run sim-all sim-poppy

$(SIM_DIR)/verilator/bench: $(BENCH_SOURCES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  --x-initial unique --x-assign unique -Itb -Irtl --top-module $(BENCH_TOP) --Mdir $(SIM_DIR)/verilator \
	  -j $(THREADS) -o bench $(SIM_CELLS) $(wildcard macros/*.sv) $(RTL_FILES) $(BENCH_FILES)

sim-build: $(SIM_DIR)/verilator/bench

# one run, for example: make sim-run TEST=live_rr ARGS=+seed=2
sim-run: $(SIM_DIR)/verilator/bench
	$< +verilator+seed+1 +test=$(TEST) $(ARGS) +period_ns=$(PERIOD_NS)

# every run that design.json lists, each with its own log
sim-all: $(SIM_DIR)/verilator/bench
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  $< +verilator+seed+1 $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE' | tail -1); echo "$$run: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# the same run in the four-state simulator
sim-poppy:
	mkdir -p $(SIM_DIR)/poppy
	poppy sim $(abspath $(SIM_CELLS) $(wildcard macros/*.sv) $(RTL_FILES) $(BENCH_FILES)) -I $(abspath tb) -I $(abspath rtl) \
	  --top $(BENCH_TOP) --timescale 1ns/1ps +test=$(TEST) $(ARGS) +period_ns=$(PERIOD_NS)
