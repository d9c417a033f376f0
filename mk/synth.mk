# Synthesis, equivalence and early sign-off of liq

SYNTH_DIR ?= build/synth
SYNTH_PARAMS ?=
RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth equiv early

synth: $(SYNTH_DIR)/liq.v

# The part of design.json that synthesis reads, rewritten only when it changes, so that an edit of the bench's
# entries does not synthesize the design again
SYNTH_DESIGN := $(SYNTH_DIR)/design_inputs.json
$(SYNTH_DESIGN): FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("design.json")); \
	  print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "macros", "clocks", "platform")}, indent=1))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/liq.v: $(SYNTH_DESIGN) $(RTL_SOURCES) constraints/liq.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_PARAMS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells.txt

# Equivalence of any netlist with the RTL, by default the synthesized one. A netlist with scan flops is compared
# with scan_en held low and its scan outputs left out.
EQUIV_NETLIST ?= $(SYNTH_DIR)/liq.v
EQUIV_DIR ?= $(SYNTH_DIR)/equiv/$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_HINTS ?= $(wildcard $(SYNTH_DIR)/stages)

equiv: $(EQUIV_NETLIST)
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR) $(EQUIV_HINTS)

# Early sign-off of the constraints on a placed DEF or on the synthesized netlist
EARLY_INPUT ?= $(SYNTH_DIR)/liq.v

early: $(EARLY_INPUT)
	signoff run signoff/liq.toml --early $(EARLY_INPUT)
