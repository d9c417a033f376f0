# Area recovery liq_dense: the late change's function with the entry gates (the low-power grade's gated sources),
# at 850 MHz, in a smaller L whose notch keeps the integer scheduler's outline and whose north and east edges move
# in. It is laid out with the common flow and settings of its own, read after the common ones, in a build folder
# of its own. The four released blocks are untouched by it.

DENSE_OUT ?= build/dense
# the low-power grade's gated sources, which its rules make
LP_OUT ?= build/grade_lp
DENSE_BASE_SRC := $(LP_OUT)/src
DENSE_SRC := $(DENSE_OUT)/src
DENSE_SYNTH := $(DENSE_OUT)/synth
DENSE_FLOW ?= $(DENSE_OUT)/flow
DENSE_CONFIG := signoff/liq_dense.toml
DENSE_LIMITS := signoff/liq_dense.limits.toml
DENSE_SETTINGS ?= dense/settings.tcl
DENSE_DESIGN := dense/design.json
DENSE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DENSE_DESIGN)"))["files"]))')
DENSE_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DENSE_DESIGN)"))["clocks"] if c["port"] == "clk"))')
DENSE_PERIOD := $(shell python3 -c 'print(round($(DENSE_PERIOD_NS) * 1000))')

# Copy of the gated sources, with no change of its own
$(DENSE_SRC)/.patched: $(DENSE_BASE_SRC)/.patched
	rm -rf $(DENSE_SRC)
	mkdir -p $(DENSE_SRC)
	cp -r $(DENSE_BASE_SRC)/. $(DENSE_SRC)/
	touch $@

dense-src: $(DENSE_SRC)/.patched

# Synthesis at 850 MHz, with the released blocks' script and settings
$(DENSE_SYNTH)/liq.v: $(DENSE_SRC)/.patched constraints/liq.sdc tools/synth.tcl tools/tools.mk $(DENSE_DESIGN)
	mkdir -p $(DENSE_SYNTH)
	cd $(DENSE_SRC) && LIQ_CLK_PERIOD=$(DENSE_PERIOD) $(SYNTH_RUN) $(ROOT)/$(DENSE_SYNTH) \
	  > $(ROOT)/$(DENSE_SYNTH)/synth.log 2>&1 || { tail -n 30 $(ROOT)/$(DENSE_SYNTH)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(DENSE_SYNTH)/synth.log
	cat $(DENSE_SYNTH)/cells.txt

dense-synth: $(DENSE_SYNTH)/liq.v

# Layout: the common stages in the block's own folder, with its settings read after the common ones. The pins are
# taken from the released block's pin stage, with the north and east edges moved in (dense/settings.tcl).
DENSE_PNR_THREADS ?= 8
DENSE_PIN_TEMPLATE := $(BUILD)/flow/3_pins
DENSE_FLOW_MAKE = LIQ_CLK_PERIOD=$(DENSE_PERIOD) $(MAKE) --no-print-directory FLOW_OUT=$(DENSE_FLOW) \
  PNR_THREADS=$(DENSE_PNR_THREADS) \
  FLOW_NETLIST=$(DENSE_SYNTH)/liq.v FLOW_EXTRA_SETTINGS=$(DENSE_SETTINGS) \
  FLOW_EXTRA_INPUTS="$(DENSE_DESIGN) $(DENSE_PIN_TEMPLATE).def" FLOW_ROUTE_REPAIR=1

dense-flow: $(DENSE_SYNTH)/liq.v $(DENSE_PIN_TEMPLATE).odb
	$(DENSE_FLOW_MAKE) flow

# one stage, as dense-stage STAGE=place
dense-stage: $(DENSE_SYNTH)/liq.v $(DENSE_PIN_TEMPLATE).odb
	$(DENSE_FLOW_MAKE) flow-$(STAGE)

dense-picture: $(DENSE_SYNTH)/liq.v $(DENSE_PIN_TEMPLATE).odb
	$(DENSE_FLOW_MAKE) flow-picture

.PHONY: dense-src dense-synth dense-flow dense-stage dense-picture

# Own checks, the same as the low-power grade's (dense-placed-check and dense-flow-check stand in
# mk/dense_checks.mk)
dense-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(DENSE_FLOW)/final.v SCAN_CHAINS=$(DENSE_FLOW)/reports/scan_chains.rpt \
	  SCAN_OUT=$(DENSE_OUT)/scan_shift

dense-clock-report:
	LIQ_CLK_PERIOD=$(DENSE_PERIOD) $(MAKE) clock-report CLOCK_DB=$(DENSE_FLOW)/12_finish.odb CLOCK_OUT=$(DENSE_OUT)/clock_report

dense-reset-check: $(DENSE_SRC)/.patched
	$(MAKE) reset-check SIM_RTL="$(DENSE_RTL)" SIM_DIR=$(DENSE_OUT)/bench/sim SIM_PERIOD_NS=$(DENSE_PERIOD_NS)

dense-throughput: $(DENSE_SRC)/.patched
	THROUGHPUT_SIM="$(SIM_RUN)" THROUGHPUT_DESIGN=$(DENSE_DESIGN) THROUGHPUT_LIMITS=$(DENSE_LIMITS) \
	  OUT=$(DENSE_OUT)/throughput scripts/throughput.sh

# The locked bench's runs on the block's sources at 850 MHz, with the gate checker and the replay counter
DENSE_BENCH_COUNTS := $(DENSE_OUT)/bench/runs/replay_counts.txt
dense-bench: $(DENSE_SRC)/.patched
	mkdir -p $(DENSE_OUT)/bench/runs
	rm -f $(DENSE_BENCH_COUNTS)
	@status=0; \
	$(MAKE) bench SIM_DESIGN=$(DENSE_DESIGN) \
	  SIM_INC=$(DENSE_SRC)/tb \
	  SIM_CHECKERS="$(SIM_CHECKERS) scripts/replay_alloc_count.sv +replay_count_log=$(DENSE_BENCH_COUNTS)" \
	  SIM_DIR=$(DENSE_OUT)/bench/runs SIM_PERIOD_NS=$(DENSE_PERIOD_NS) || status=1; \
	cat $(DENSE_BENCH_COUNTS) || status=1; \
	exit $$status

# Lockstep of the block's gated sources against the late change's ungated ones, at 850 MHz
dense-lockstep:
	$(MAKE) lp-lockstep LOCKSTEP_GATED=$(DENSE_SRC) LP_RTL="$(DENSE_RTL)" LP_PERIOD_NS=$(DENSE_PERIOD_NS) \
	  LOCKSTEP_OUT=$(DENSE_OUT)/lockstep

DENSE_CHECKS := dense-placed-check dense-flow-check dense-scan-shift dense-clock-report dense-reset-check dense-throughput \
  dense-bench dense-lockstep handoff-check-dense pin-access-liq_dense

# The dense block alone: its flow to GDS, its views, our own checks and the command. A failing own check is
# reported and the rest still run.
dense-signoff:
	$(MAKE) synth
	$(MAKE) flow
	$(MAKE) dense-synth
	$(MAKE) dense-flow
	$(MAKE) -j 2 handoff-liq handoff-liq_dense JOBS=4
	@status=0; \
	for check in $(DENSE_CHECKS); do \
	  $(MAKE) $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	mkdir -p $(BUILD)/signoff; \
	signoff run $(DENSE_CONFIG) -j 8 $(SIGNOFF_ARGS) > $(BUILD)/signoff/liq_dense.log 2>&1 || status=1; \
	cat $(BUILD)/signoff/liq_dense.log; \
	exit $$status

.PHONY: dense-scan-shift dense-clock-report dense-reset-check dense-throughput dense-bench dense-lockstep dense-signoff
