# Zeravshan-FSQ: RTL to GDS, checks and sign-off

BUILD := build
THREADS ?= 4
REFILL_TAGS ?= 16
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/zfsq.toml

.PHONY: FORCE all ci bench function early signoff model clean
FORCE:

all: place

include tools/tools.mk
include murphi/model.mk

# sign-off groups that need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# constraints and taps on the placed design
early: $(BUILD)/flow/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/place.def -j $(THREADS) --out $(BUILD)/signoff/early

# what CI runs on every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
