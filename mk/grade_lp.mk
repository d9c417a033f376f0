# Low-power speed grade liq_1ghz_lp: the late change's function at 1 GHz with entry clock gates, from a copy of
# the late change's patched sources with one more patch, laid out with the common flow, the speed grade's
# settings and its own, in a build folder of its own. The released blocks and the speed grade are untouched by it.

LP_OUT ?= build/grade_lp
# the late change's patched sources, which its rules make (its make fragment is read after this one)
ECO_OUT ?= build/eco
LP_BASE_SRC := $(ECO_OUT)/src
LP_SRC := $(LP_OUT)/src
LP_SYNTH := $(LP_OUT)/synth
LP_FLOW := $(LP_OUT)/flow
LP_PATCH := grade_lp/entry_gates.patch
LP_CONFIG := signoff/liq_1ghz_lp.toml
LP_LIMITS := signoff/liq_1ghz_lp.limits.toml
LP_SETTINGS := grade_lp/settings.tcl
LP_DESIGN := grade_lp/design.json
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(LP_DESIGN)"))["clocks"] if c["port"] == "clk"))')
LP_PERIOD := $(shell python3 -c 'print(round($(LP_PERIOD_NS) * 1000))')

LP_SUMS := $(LP_OUT)/sums
$(LP_SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

lp_sums = $(addprefix $(LP_SUMS)/,$(addsuffix .sum,$(1)))

# Gated copy of the late change's patched sources
$(LP_SRC)/.patched: $(LP_BASE_SRC)/.patched $(call lp_sums,$(LP_PATCH))
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(LP_BASE_SRC)/. $(LP_SRC)/
	rm -f $(LP_SRC)/.patched
	patch -p1 -s -d $(LP_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	touch $@

lp-src: $(LP_SRC)/.patched

# Synthesis of the gated sources at the grade's clock, with the released blocks' script and settings
# The grade holds its inputs 50 ps beyond their budgets from placement on (input_allowance), and synthesis
# builds the port logic for the same 50 ps, as for the speed grade.
LP_SYNTH_ALLOWANCE := 50
$(LP_SYNTH)/liq.v: $(LP_SRC)/.patched constraints/liq.sdc tools/synth.tcl tools/tools.mk $(LP_DESIGN)
	mkdir -p $(LP_SYNTH)
	cd $(LP_SRC) && LIQ_CLK_PERIOD=$(LP_PERIOD) SYNTH_INPUT_ALLOWANCE=$(LP_SYNTH_ALLOWANCE) $(SYNTH_RUN) $(ROOT)/$(LP_SYNTH) \
	  > $(ROOT)/$(LP_SYNTH)/synth.log 2>&1 || { tail -n 30 $(ROOT)/$(LP_SYNTH)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(LP_SYNTH)/synth.log
	cat $(LP_SYNTH)/cells.txt

lp-synth: $(LP_SYNTH)/liq.v

# Layout: the common stages in the block's own folder, with the speed grade's settings and then its own. The pins
# are copied from the released block's pin stage, as for the speed grade.
LP_PNR_THREADS := 8
LP_FLOW_MAKE = LIQ_CLK_PERIOD=$(LP_PERIOD) $(MAKE) --no-print-directory FLOW_OUT=$(LP_FLOW) \
  PNR_THREADS=$(LP_PNR_THREADS) \
  FLOW_NETLIST=$(LP_SYNTH)/liq.v FLOW_EXTRA_SETTINGS=$(LP_SETTINGS) \
  FLOW_EXTRA_INPUTS="$(GRADE_SETTINGS) $(LP_DESIGN) $(GRADE_PIN_TEMPLATE).def" FLOW_ROUTE_REPAIR=1

lp-flow: $(LP_SYNTH)/liq.v $(GRADE_PIN_TEMPLATE).odb
	$(LP_FLOW_MAKE) flow

# one stage, as lp-stage STAGE=detail_place
lp-stage: $(LP_SYNTH)/liq.v $(GRADE_PIN_TEMPLATE).odb
	$(LP_FLOW_MAKE) flow-$(STAGE)

lp-picture: $(LP_SYNTH)/liq.v $(GRADE_PIN_TEMPLATE).odb
	$(LP_FLOW_MAKE) flow-picture

# Own checks, the same as the speed grade's
lp-placed-check:
	$(LP_FLOW_MAKE) placed-check PLACED_DEF=$(LP_FLOW)/8_detail_place.def \
	  PLACED_REPORT=$(LP_FLOW)/reports/placed_check.txt

lp-flow-check:
	$(LP_FLOW_MAKE) floorplan-check PLACED_DEF=$(LP_FLOW)/8_detail_place.def CHECK_REPORTS=$(LP_FLOW)/reports
	$(LP_FLOW_MAKE) vt-mix PLACED_DEF=$(LP_FLOW)/final.def CHECK_REPORTS=$(LP_FLOW)/reports

lp-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(LP_FLOW)/final.v SCAN_CHAINS=$(LP_FLOW)/reports/scan_chains.rpt \
	  SCAN_OUT=$(LP_OUT)/scan_shift

lp-clock-report:
	LIQ_CLK_PERIOD=$(LP_PERIOD) $(MAKE) clock-report CLOCK_DB=$(LP_FLOW)/12_finish.odb CLOCK_OUT=$(LP_OUT)/clock_report

lp-reset-check: $(LP_SRC)/.patched
	$(MAKE) reset-check SIM_RTL="$(LP_RTL)" SIM_DIR=$(LP_OUT)/bench/sim SIM_PERIOD_NS=$(LP_PERIOD_NS)

lp-throughput: $(LP_SRC)/.patched
	THROUGHPUT_SIM="$(SIM_RUN)" THROUGHPUT_DESIGN=$(LP_DESIGN) THROUGHPUT_LIMITS=$(LP_LIMITS) \
	  OUT=$(LP_OUT)/throughput scripts/throughput.sh

# Every run of the locked bench on the gated sources, with the gate checker bound to every gate and the replay
# counter to every entry bank. The bench must end on its own verdict line, so the counter appends its counts
# to a file of its own, which is printed after the runs.
LP_BENCH_COUNTS := $(LP_OUT)/bench/runs/replay_counts.txt
lp-bench: $(LP_SRC)/.patched
	mkdir -p $(LP_OUT)/bench/runs
	rm -f $(LP_BENCH_COUNTS)
	@status=0; \
	$(MAKE) bench SIM_DESIGN=$(LP_DESIGN) \
	  SIM_INC=$(LP_SRC)/tb \
	  SIM_CHECKERS="$(SIM_CHECKERS) scripts/replay_alloc_count.sv +replay_count_log=$(LP_BENCH_COUNTS)" \
	  SIM_DIR=$(LP_OUT)/bench/runs SIM_PERIOD_NS=$(LP_PERIOD_NS) || status=1; \
	cat $(LP_BENCH_COUNTS) || status=1; \
	exit $$status

LP_CHECKS := lp-placed-check lp-flow-check lp-scan-shift lp-clock-report lp-reset-check lp-throughput lp-bench lp-lockstep \
  handoff-check-lp pin-access-liq_1ghz_lp

.PHONY: lp-src lp-synth lp-flow lp-stage lp-picture lp-placed-check lp-flow-check lp-scan-shift lp-clock-report \
  lp-reset-check lp-throughput lp-bench
