# Testbench runs in the simulator (Poppy), four-state

SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_DIR ?= build/bench/sim
SIM_MACROS := macros/fakeregfile_128x64.v macros/fakeregfile_32x46.v macros/ICGx1_ASAP7_75t_R.v
# Design description whose sources, bench and bench runs are simulated
SIM_DESIGN ?= design.json
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))')
# Include folders of the bench, which a patched copy of the sources replaces with its own
SIM_INC ?= tb
# Checkers that reach into the design, which the sign-off's bench may not hold, join our own runs only
SIM_CHECKERS ?= tb/liq_clock_gate_check.sv
SIM_PERIOD_NS ?= 1.176

.PHONY: bench reset-check

# every run of the bench in design.json
bench:
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  $(SIM_RUN) $(addprefix -I,$(SIM_INC)) --top liq_tb $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH) $(SIM_CHECKERS) \
	    $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1 || status=1; \
	  last=$$(grep -v '^[[:space:]]*$$' $(SIM_DIR)/$$name.log | tail -n 1); \
	  errors=$$(grep -c '^ERROR' $(SIM_DIR)/$$name.log); \
	  echo "$$name: $$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$name.log | tail -n 1), $$errors errors"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# no control output unknown once reset has acted
reset-check:
	mkdir -p $(SIM_DIR)
	$(SIM_RUN) --top liq_reset_tb $(SIM_RTL) $(SIM_MACROS) tb/liq_reset_tb.sv +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/reset_check.log 2>&1 || { grep -v '^[[:space:]]*$$' $(SIM_DIR)/reset_check.log | tail -n 20; exit 1; }
	@grep -v '^[[:space:]]*$$' $(SIM_DIR)/reset_check.log | tail -n 2
	@grep -v '^[[:space:]]*$$' $(SIM_DIR)/reset_check.log | tail -n 1 | grep -qx 'BENCH PASS'
