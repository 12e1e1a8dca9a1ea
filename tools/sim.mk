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

# Simulation checks on Poppy: scan shift through a stitched netlist, four-state reset of the RTL
CHECK_SIM := poppy
CHECK_THREADS ?= $(shell t=$(THREADS); [ $$t -gt 4 ] && t=4; [ $$t -lt 1 ] && t=1; echo $$t)
CHECK_SIM_OPTIONS = --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CHECK_MACRO_MODELS := macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv

.PHONY: scan-sim four-state

# scan shift: trace the chains, then shift through every one of them with the kit's cell models
# NETLIST from the command line wins; the synthesis rules default it to their own netlist.
SCAN_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(BUILD)/flow/place.v)
SCAN_DIR = $(BUILD)/checks/scan_$(basename $(notdir $(SCAN_NETLIST)))

scan-sim:
	@mkdir -p $(SCAN_DIR); rm -f $(SCAN_DIR)/files.f $(SCAN_DIR)/sim.log; status=0; \
	scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_DIR) --models $(CHECK_CELL_MODELS) || status=1; \
	if [ -f $(SCAN_DIR)/files.f ]; then \
	  echo "$(CHECK_SIM) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb -nospecify > $(SCAN_DIR)/sim.log"; \
	  $(CHECK_SIM) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb -nospecify $(CHECK_SIM_OPTIONS) > $(SCAN_DIR)/sim.log 2>&1 || status=1; \
	  grep -E '^(chain |SCAN SHIFT|ERROR)' $(SCAN_DIR)/sim.log || tail -5 $(SCAN_DIR)/sim.log; \
	  grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log || status=1; \
	else status=1; fi; \
	if [ $$status = 0 ]; then echo PASS; else echo FAIL; exit 1; fi

# four-state reset: X at start, both resets for their minimum, no unknown control output afterwards
FOUR_STATE_FILES ?= $(RTL_FILES)
FOUR_STATE_DIR := $(BUILD)/checks/four_state

four-state:
	@mkdir -p $(FOUR_STATE_DIR); status=0; \
	echo "$(CHECK_SIM) sim FILES tests/four_state/reset_x_tb.sv --top reset_x_tb > $(FOUR_STATE_DIR)/sim.log"; \
	$(CHECK_SIM) sim $(FOUR_STATE_FILES) $(CHECK_MACRO_MODELS) tests/four_state/reset_x_tb.sv --top reset_x_tb \
	  -v $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -nospecify $(CHECK_SIM_OPTIONS) > $(FOUR_STATE_DIR)/sim.log 2>&1 || status=1; \
	grep -E '^(reset|sweep|unknown|X CHECK|ERROR)' $(FOUR_STATE_DIR)/sim.log | head -40 || true; \
	grep -q '^X CHECK' $(FOUR_STATE_DIR)/sim.log || tail -5 $(FOUR_STATE_DIR)/sim.log; \
	grep -q '^X CHECK PASS' $(FOUR_STATE_DIR)/sim.log || status=1; \
	if [ $$status = 0 ]; then echo PASS; else echo FAIL; exit 1; fi

# Soak: one testbench run over many seeds in the four-state simulator, a seed a core. The first
# seed builds the image alone, and the rest find it in the cache.
SOAK_DIR ?= $(BUILD)/soak
SOAK_TEST ?= fault_storm
SOAK_SEEDS ?= 1
SOAK_ARGS ?=
SOAK_JOBS ?= $(CHECK_THREADS)
SOAK_RTL_FILES ?= $(RTL_FILES)
SOAK_TB ?= tb
SOAK_SIM = $(CHECK_SIM) sim $(abspath $(SIM_CELLS) $(wildcard macros/*.sv) $(SOAK_RTL_FILES) $(SOAK_TB)/$(BENCH_TOP).sv) \
  -I $(abspath $(SOAK_TB)) --top $(BENCH_TOP) --timescale 1ns/1ps --threads 1 --build-threads 1 \
  --cache $(abspath $(SOAK_DIR))/cache +test=$(SOAK_TEST) $(SOAK_ARGS) +period_ns=$(PERIOD_NS)

.PHONY: soak

soak:
	@rm -rf $(SOAK_DIR); mkdir -p $(SOAK_DIR)/cache
	@echo "$(CHECK_SIM) sim ... +test=$(SOAK_TEST) $(SOAK_ARGS) +seed=N > $(SOAK_DIR)/seed_N.log, $(words $(SOAK_SEEDS)) seeds, $(SOAK_JOBS) at a time"
	@printf '%s\n' $(SOAK_SEEDS) | head -1 | xargs -I @ sh -c '$(SOAK_SIM) +seed=@ > $(SOAK_DIR)/seed_@.log 2>&1; echo $$? > $(SOAK_DIR)/seed_@.status'
	@printf '%s\n' $(SOAK_SEEDS) | tail -n +2 | xargs -P $(SOAK_JOBS) -I @ sh -c '$(SOAK_SIM) +seed=@ > $(SOAK_DIR)/seed_@.log 2>&1; echo $$? > $(SOAK_DIR)/seed_@.status'
	python3 scripts/soak_summary.py $(SOAK_DIR) $(SOAK_SEEDS)
