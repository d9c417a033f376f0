# Speed grade liq_1ghz: the late change's function (the patched sources of eco-src) implemented again at 1 GHz,
# with the common flow and the grade's own settings read after the common ones, in a build folder of its own.
# The released blocks' sources, settings and databases are untouched by it.

GRADE_OUT ?= build/grade
# the patched sources, which the late change's rules make (its make fragment is read after this one)
ECO_OUT ?= build/eco
GRADE_SRC := $(ECO_OUT)/src
GRADE_SYNTH := $(GRADE_OUT)/synth
GRADE_FLOW := $(GRADE_OUT)/flow
GRADE_CONFIG := signoff/liq_1ghz.toml
GRADE_SETTINGS := grade/settings.tcl
# clk period from the design description, in ns and in ps; the constraints scale the port budgets with it, and
# axi_clk is twice as long
GRADE_DESIGN := grade/design.json
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(GRADE_DESIGN)"))["clocks"] if c["port"] == "clk"))')
GRADE_PERIOD := $(shell python3 -c 'print(round($(GRADE_PERIOD_NS) * 1000))')

# Synthesis of the patched sources at the grade's clock, with the released blocks' script and settings
# The outcome inputs set the grade's worst arcs in the drop-in check, which counts the budget's driver in full.
# The routed repair holds the inputs 40 ps beyond their budgets for that (route_input_allowance), and
# synthesis builds the port logic for the same 40 ps, since the layout can only size and buffer the cones it gets.
GRADE_SYNTH_ALLOWANCE := 40
$(GRADE_SYNTH)/liq.v: $(GRADE_SRC)/.patched constraints/liq.sdc tools/synth.tcl tools/tools.mk $(GRADE_DESIGN)
	mkdir -p $(GRADE_SYNTH)
	cd $(GRADE_SRC) && LIQ_CLK_PERIOD=$(GRADE_PERIOD) SYNTH_INPUT_ALLOWANCE=$(GRADE_SYNTH_ALLOWANCE) \
	  $(SYNTH_RUN) $(ROOT)/$(GRADE_SYNTH) $(GRADE_SYNTH_PARAMS) \
	  > $(ROOT)/$(GRADE_SYNTH)/synth.log 2>&1 || { tail -n 30 $(ROOT)/$(GRADE_SYNTH)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(GRADE_SYNTH)/synth.log
	cat $(GRADE_SYNTH)/cells.txt

grade-synth: $(GRADE_SYNTH)/liq.v

# Layout: the common stages in the grade's folder. The period and the grade's settings are inputs of every stage.
# The layout tool repeats a run exactly only at one thread count, and the grade's runs were made at 8.
GRADE_PNR_THREADS := 8
# The pins are copied from the released block's pin stage, whose DEF is one more input of every stage.
GRADE_PIN_TEMPLATE := $(BUILD)/flow/3_pins
GRADE_FLOW_MAKE = LIQ_CLK_PERIOD=$(GRADE_PERIOD) $(MAKE) --no-print-directory FLOW_OUT=$(GRADE_FLOW) \
  PNR_THREADS=$(GRADE_PNR_THREADS) \
  FLOW_NETLIST=$(GRADE_SYNTH)/liq.v FLOW_EXTRA_SETTINGS=$(GRADE_SETTINGS) \
  FLOW_EXTRA_INPUTS="$(GRADE_DESIGN) $(GRADE_PIN_TEMPLATE).def" FLOW_ROUTE_REPAIR=1

grade-flow: $(GRADE_SYNTH)/liq.v $(GRADE_PIN_TEMPLATE).odb
	$(GRADE_FLOW_MAKE) flow

# one stage of the grade's layout, as grade-stage STAGE=detail_place
grade-stage: $(GRADE_SYNTH)/liq.v $(GRADE_PIN_TEMPLATE).odb
	$(GRADE_FLOW_MAKE) flow-$(STAGE)

# Pictures of the grade's layout: placed, routed with its wires, and the routed cells by unit
# (runs/grade_layout_units.png is a copy of the last)
grade-picture: $(GRADE_SYNTH)/liq.v $(GRADE_PIN_TEMPLATE).odb
	$(GRADE_FLOW_MAKE) flow-picture

# Own checks of the grade, the same as the released blocks'
grade-placed-check:
	$(GRADE_FLOW_MAKE) placed-check PLACED_DEF=$(GRADE_FLOW)/8_detail_place.def \
	  PLACED_REPORT=$(GRADE_FLOW)/reports/placed_check.txt

# The Vt mix is read on the final routed database, since the tree and the repairs after placement add SLVT cells
grade-flow-check:
	$(GRADE_FLOW_MAKE) floorplan-check PLACED_DEF=$(GRADE_FLOW)/8_detail_place.def CHECK_REPORTS=$(GRADE_FLOW)/reports
	$(GRADE_FLOW_MAKE) vt-mix PLACED_DEF=$(GRADE_FLOW)/final.def CHECK_REPORTS=$(GRADE_FLOW)/reports

grade-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(GRADE_FLOW)/final.v SCAN_CHAINS=$(GRADE_FLOW)/reports/scan_chains.rpt \
	  SCAN_OUT=$(GRADE_OUT)/scan_shift

grade-clock-report:
	LIQ_CLK_PERIOD=$(GRADE_PERIOD) $(MAKE) clock-report CLOCK_DB=$(GRADE_FLOW)/12_finish.odb CLOCK_OUT=$(GRADE_OUT)/clock_report

# The four-state reset simulation of the patched RTL at the grade's clock
grade-reset-check: $(GRADE_SRC)/.patched
	$(MAKE) reset-check SIM_RTL="$(GRADE_RTL)" SIM_DIR=$(GRADE_OUT)/bench/sim SIM_PERIOD_NS=$(GRADE_PERIOD_NS)

# Issue rate of the workload at the grade's clock, in the simulator
grade-throughput: $(GRADE_SRC)/.patched
	THROUGHPUT_SIM="$(SIM_RUN)" THROUGHPUT_DESIGN=$(GRADE_DESIGN) THROUGHPUT_LIMITS=signoff/liq_1ghz.limits.toml \
	  OUT=$(GRADE_OUT)/throughput scripts/throughput.sh

GRADE_CHECKS := grade-placed-check grade-flow-check grade-scan-shift grade-clock-report grade-reset-check grade-throughput \
  handoff-check-grade pin-access-liq_1ghz

.PHONY: grade-synth grade-flow grade-stage grade-picture grade-placed-check grade-flow-check grade-scan-shift grade-clock-report \
  grade-reset-check grade-throughput
