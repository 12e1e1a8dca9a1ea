# Zeravshan-FSQ: RTL to GDS, checks and sign-off

BUILD := build
THREADS ?= 4
REFILL_TAGS ?= 16
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/zfsq.toml

.PHONY: FORCE all ci bench function early handoff signoff own-checks model clean
.DEFAULT_GOAL := all
FORCE:

all: place

include tools/tools.mk
include murphi/model.mk

# sign-off groups that need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# constraints and taps on the placed design
early: $(BUILD)/flow/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/place.def -j $(THREADS) --out $(BUILD)/signoff/early

# hand-off views: GDS, LEF, Liberty, netlist, SPEF and the constraints by mode
handoff: backend
	mkdir -p $(BUILD)/handoff
	cp $(BUILD)/flow/final.gds $(BUILD)/flow/final.v $(BUILD)/flow/final.spef $(BUILD)/handoff/
	cp $(BUILD)/flow/views/*.lef $(BUILD)/flow/views/*.lib $(BUILD)/handoff/
	cp constraints/*.sdc $(BUILD)/handoff/

# the project's own checks on the final layout, beside the sign-off command
# (the back end already runs the cell check of the final netlist)
own-checks: backend
	$(MAKE) scan-sim NETLIST=$(BUILD)/flow/final.v
	$(MAKE) four-state
	python3 scripts/utilization.py $(BUILD)/flow/final.def

# every level from a clean checkout to GDS, then the whole sign-off
signoff: handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# what CI runs on every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
