# Bighorn-LIQ block build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
CONFIG := signoff/liq.toml
JOBS ?= 8

include tools/tools.mk
-include mk/*.mk

RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: help lint check mutants ci signoff model lock throughput

help:
	@echo "make lint | bench | mutants | synth | place | route | signoff | ci | model"

lock:
	signoff lock

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module liq $(RTL) macros/fakeregfile_*.v macros/ICGx1_ASAP7_75t_R.v

# Sign-off groups that need only the sources
check:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/check -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants -j $(JOBS)

signoff:
	signoff run $(CONFIG) -j $(JOBS)

# Protocol models, outside CI (Debian package rumur)
model:
	murphi/run.sh

# Workload at 12 and 24 entries per bank
throughput:
	scripts/throughput.sh
