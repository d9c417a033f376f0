# Bighorn-LIQ block build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
CONFIG := signoff/liq.toml
JOBS ?= 8

include tools/tools.mk
-include mk/*.mk

RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: help lint check mutants ci signoff model lock throughput placed-check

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

# The whole sign-off of the released blocks: synthesis and the flow to GDS of the frozen block, then the late
# change on its database, the speed grade and the low-power grade from their patched sources, the hand-off views
# of all four, our own checks of all four, and the command on the four configurations last, three at a time,
# each with its share of the cores. Four at once would hold more memory than the machine has. A failing own check
# is reported and the rest still run. A run that is to renew runs/signoff.csv is started with
# SIGNOFF_ARGS=--record, and a release with SIGNOFF_ARGS=--release. The dense block has a target of its own,
# make dense-signoff, since its layout does not route on the present sources.
FROZEN_CHECKS := placed-check flow-check scan-shift clock-report reset-check throughput pin-access-liq
SIGNOFF_CONFIGS = $(LP_CONFIG) $(CONFIG) $(ECO_CONFIG) $(GRADE_CONFIG)
SIGNOFF_PARALLEL ?= 3
SIGNOFF_JOBS ?= 5
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) synth
	$(MAKE) flow
	$(MAKE) eco-synth
	$(MAKE) eco-flow
	$(MAKE) grade-flow
	$(MAKE) lp-flow
	$(MAKE) -j 4 handoff JOBS=4
	@status=0; \
	for check in $(FROZEN_CHECKS) $(ECO_CHECKS) $(GRADE_CHECKS) $(LP_CHECKS); do \
	  $(MAKE) $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	mkdir -p $(BUILD)/signoff; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_PARALLEL) -I '{}' sh -c \
	  'signoff run {} -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$$(basename {} .toml).log 2>&1' \
	  || status=1; \
	for config in $(SIGNOFF_CONFIGS); do cat $(BUILD)/signoff/$$(basename $$config .toml).log; done; \
	exit $$status

# Protocol models, outside CI (Debian package rumur)
model:
	murphi/run.sh

# Workload at 12 to 24 entries per bank, in the simulator
throughput:
	THROUGHPUT_SIM="$(SIM_RUN)" scripts/throughput.sh

# Constraints, macros and supplies of the placed design, in the layout tool
PLACED_REPORT ?= $(BUILD)/flow/reports/placed_check.txt
placed-check: $(PLACED_DEF)
	mkdir -p $(dir $(PLACED_REPORT))
	FLOW_SETTINGS=flow/settings.tcl FLOW_EXTRA_SETTINGS=$(CHECK_EXTRA_SETTINGS) FLOW_DEF=$(PLACED_DEF) \
	  FLOW_SDC=constraints/liq.sdc $(PNR_RUN) scripts/placed_check.tcl > $(PLACED_REPORT) 2>&1 \
	  || { grep -v STA-1212 $(PLACED_REPORT) | tail -20; exit 1; }
	@if grep -E "not found|Warning: There|^FAIL" $(PLACED_REPORT); then exit 1; fi
	@tail -n 1 $(PLACED_REPORT)
