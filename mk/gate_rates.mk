# Clock gate enable rates on the workload run of the low-power grade, and of the ungated speed grade before it

# The grade fragments are read after this one, so the folders are set here too.
LP_OUT ?= build/grade_lp
GRADE_OUT ?= build/grade
ECO_OUT ?= build/eco
GATE_RATES_OUT := $(LP_OUT)/gate_rates
GATE_RATES_PROBES := scripts/gate_rates.sv
GATE_RATES_WORKLOAD = $(shell python3 -c 'import json; print(next(a for a in json.load(open("$(LP_DESIGN)"))["bench"]["plusargs"] if "workload" in a))')

# one workload run with the probes bound in: SOURCE_FOLDER RTL_FILES LOG
gate_rates_run = $(SIM_RUN) -I$(1)/tb --top liq_tb $(2) $(SIM_MACROS) $(1)/model/liq_ref.sv $(1)/tb/liq_tb.sv \
  $(SIM_CHECKERS) $(GATE_RATES_PROBES) $(GATE_RATES_WORKLOAD) +period_ns=$(LP_PERIOD_NS) > $(3) 2>&1 \
  || { grep -v '^RATE\|^EDGES' $(3) | tail -n 20; exit 1; }

$(GATE_RATES_OUT)/gated.log: $(LP_OUT)/src/.patched $(GATE_RATES_PROBES) $(SIM_CHECKERS)
	mkdir -p $(@D)
	$(call gate_rates_run,$(LP_SRC),$(LP_RTL),$@)

$(GATE_RATES_OUT)/ungated.log: $(ECO_OUT)/src/.patched $(GATE_RATES_PROBES) $(SIM_CHECKERS)
	mkdir -p $(@D)
	$(call gate_rates_run,$(GRADE_SRC),$(GRADE_RTL),$@)

# The gated grade holds a bank gate per dispatch bank and three gates per entry, the ungated one the bank gates.
GATE_RATES_ENTRIES = $(shell sed -n 's/^ *parameter int ENTRIES_PER_BANK = \([0-9]*\).*/\1/p' $(LP_SRC)/rtl/liq.sv)

$(GATE_RATES_OUT)/summary.txt: $(GATE_RATES_OUT)/gated.log $(GATE_RATES_OUT)/ungated.log $(LP_OUT)/synth/liq.v \
  $(GRADE_OUT)/synth/liq.v scripts/gate_rates.py
	python3 scripts/gate_rates.py --log $(GATE_RATES_OUT)/gated.log --netlist $(LP_SYNTH)/liq.v \
	  --gates $$((4 + 4 * 3 * $(GATE_RATES_ENTRIES))) --title "liq_1ghz_lp, entry gates" > $@.new
	echo >> $@.new
	python3 scripts/gate_rates.py --log $(GATE_RATES_OUT)/ungated.log --netlist $(GRADE_SYNTH)/liq.v \
	  --gates 4 --title "liq_1ghz, bank gates only" >> $@.new
	mv $@.new $@
	cat $@

lp-gate-rates: $(GATE_RATES_OUT)/summary.txt

.PHONY: lp-gate-rates
