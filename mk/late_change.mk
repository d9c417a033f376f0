# Late change: the way-mispredict replay change, as a patch on a copy of the sources that is synthesized and
# brought into the frozen routed database. Nothing of the frozen design is rebuilt for it.

ECO_OUT ?= build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_SYNTH := $(ECO_OUT)/synth
ECO_FLOW := $(ECO_OUT)/flow
ECO_PATCH := eco/way_replay.patch
ECO_CONFIG := signoff/liq_eco.toml
ECO_COPY := $(shell git ls-files design.json Makefile rtl model tb tests macros constraints mk tools)

ECO_SUMS := $(ECO_OUT)/sums
$(ECO_SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco_sums = $(addprefix $(ECO_SUMS)/,$(addsuffix .sum,$(1)))

# Patched copy of the sources
$(ECO_SRC)/.patched: $(call eco_sums,$(ECO_PATCH) $(ECO_COPY))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPY) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Synthesis of the patched RTL, with the frozen design's script and settings
$(ECO_SYNTH)/liq.v: $(ECO_SRC)/.patched
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SRC) && $(SYNTH_RUN) $(ROOT)/$(ECO_SYNTH) > $(ROOT)/$(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -n 30 $(ROOT)/$(ECO_SYNTH)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(ECO_SYNTH)/synth.log
	cat $(ECO_SYNTH)/cells.txt

# Layout steps on the frozen database
ECO_RUN = FLOW_RUN_DIR=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(PNR_THREADS) FLOW_HOOKS=$(PNR_HOOKS) $(PNR_RUN)
ECO_FROZEN_DB := $(FLOW_OUT)/12_finish.odb

# scan order of the frozen chains
$(ECO_FLOW)/frozen_chains.tsv: $(call eco_sums,$(FLOW_COMMON) flow/eco_chains.tcl $(ECO_FROZEN_DB))
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_DB_IN=$(ECO_FROZEN_DB) ECO_CHAIN_MAP=$@.new $(ECO_RUN) flow/eco_chains.tcl \
	  > $(ECO_FLOW)/logs/eco_chains.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/eco_chains.log; exit 1; }
	mv $@.new $@

# The change's logic around the frozen registers, synthesized on its own and spliced into the frozen netlist
# with the new registers, which join the frozen scan chains
ECO_ENTRIES = $(shell sed -n 's/^ *parameter int ENTRIES_PER_BANK = \([0-9]*\).*/\1/p' rtl/liq.sv)

$(ECO_OUT)/patch/liq_way_patch.v: $(call eco_sums,eco/liq_way_patch.sv eco/liq_way_patch.sdc tools/synth_patch.tcl rtl/liq.sv)
	@mkdir -p $(@D)
	$(SYNTH_PATCH_RUN) eco/liq_way_patch.sv liq_way_patch $@ eco/liq_way_patch.sdc ENTRIES_PER_BANK=$(ECO_ENTRIES) \
	  > $(ECO_OUT)/patch/synth.log 2>&1 || { tail -n 20 $(ECO_OUT)/patch/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(ECO_OUT)/patch/synth.log

$(ECO_FLOW)/eco_netlist.v: $(call eco_sums,scripts/eco_splice.py $(FLOW_OUT)/final.v $(ECO_OUT)/patch/liq_way_patch.v \
    $(ECO_FLOW)/frozen_chains.tsv $(FLOW_OUT)/reports/scan_chains.rpt)
	@mkdir -p $(ECO_FLOW)/reports
	python3 scripts/eco_splice.py --entries $(ECO_ENTRIES) $(FLOW_OUT)/final.v $(ECO_OUT)/patch/liq_way_patch.v \
	  $(ECO_FLOW)/frozen_chains.tsv $(FLOW_OUT)/reports/scan_chains.rpt $@ $(ECO_FLOW)/reports/scan_chains.rpt

# the changed logic placed and repaired, and counted, on the frozen database
$(ECO_FLOW)/eco_place.odb: $(call eco_sums,$(FLOW_COMMON) flow/eco_place.tcl $(PNR_HOOKS)/eco_place.tcl \
    $(ECO_FLOW)/eco_netlist.v $(ECO_FROZEN_DB))
	FLOW_DB_IN=$(ECO_FROZEN_DB) ECO_NETLIST=$(ECO_FLOW)/eco_netlist.v FLOW_RUN_DIR=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) \
	  FLOW_THREADS=$(PNR_ECO_PLACE_THREADS) FLOW_HOOKS=$(PNR_HOOKS) $(PNR_ECO_PLACE_RUN) flow/eco_place.tcl \
	  > $(ECO_FLOW)/logs/eco_place.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/eco_place.log; exit 1; }
	head -n 1 $(ECO_FLOW)/reports/eco_changes.txt

$(ECO_FLOW)/eco_route.odb: $(call eco_sums,$(FLOW_COMMON) flow/eco_route.tcl $(PNR_HOOKS)/eco_route.tcl \
    $(PNR_HOOKS)/route.tcl $(ECO_FLOW)/eco_place.odb)
	FLOW_DB_IN=$(ECO_FLOW)/eco_place.odb $(ECO_RUN) flow/eco_route.tcl \
	  > $(ECO_FLOW)/logs/eco_route.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/eco_route.log; exit 1; }

$(ECO_FLOW)/eco_repair.odb: $(call eco_sums,$(FLOW_COMMON) flow/eco_repair.tcl $(PNR_HOOKS)/eco_repair.tcl \
    $(PNR_HOOKS)/eco_repair_route.tcl $(ECO_FLOW)/eco_route.odb)
	FLOW_DB_IN=$(ECO_FLOW)/eco_route.odb $(ECO_RUN) flow/eco_repair.tcl \
	  > $(ECO_FLOW)/logs/eco_repair.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/eco_repair.log; exit 1; }
	head -n 1 $(ECO_FLOW)/reports/eco_changes_routed.txt

# fill and final views with the frozen design's last stage, unchanged
$(ECO_FLOW)/12_finish.odb: $(call eco_sums,$(FLOW_COMMON) flow/finish.tcl $(ECO_FLOW)/eco_repair.odb)
	FLOW_DB_IN=$(ECO_FLOW)/eco_repair.odb $(ECO_RUN) flow/finish.tcl \
	  > $(ECO_FLOW)/logs/12_finish.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/12_finish.log; exit 1; }

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/12_finish.odb
	test -f $@

$(ECO_FLOW)/final.gds: $(call eco_sums,scripts/gds_merge.py $(FLOW_DIR)/settings.tcl $(ECO_FLOW)/final.def)
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(FLOW_DIR)/settings.tcl $(ECO_FLOW)/final.def $@ \
	  > $(ECO_FLOW)/logs/gds_merge.log 2>&1 || (cat $(ECO_FLOW)/logs/gds_merge.log; exit 1)
	tail -n 1 $(ECO_FLOW)/logs/gds_merge.log

eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_SYNTH)/liq.v
eco-place: $(ECO_FLOW)/eco_place.odb
eco-flow: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds

.PHONY: eco-src eco-synth eco-place eco-flow

# Own checks of the late change's block, the same as the frozen block's
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

eco-placed-check: $(ECO_FLOW)/eco_place.def
	$(MAKE) placed-check PLACED_DEF=$(ECO_FLOW)/eco_place.def PLACED_REPORT=$(ECO_FLOW)/reports/placed_check.txt

eco-flow-check: $(ECO_FLOW)/eco_place.def
	$(MAKE) flow-check PLACED_DEF=$(ECO_FLOW)/eco_place.def CHECK_REPORTS=$(ECO_FLOW)/reports

eco-scan-shift: $(ECO_FLOW)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_FLOW)/final.v SCAN_CHAINS=$(ECO_FLOW)/reports/scan_chains.rpt \
	  SCAN_OUT=$(ECO_OUT)/scan_shift

eco-clock-report: $(ECO_FLOW)/12_finish.odb
	$(MAKE) clock-report CLOCK_DB=$(ECO_FLOW)/12_finish.odb CLOCK_OUT=$(ECO_OUT)/clock_report

# The four-state reset simulation of the patched RTL, with the frozen reset testbench
eco-reset-check: $(ECO_SRC)/.patched
	$(MAKE) reset-check SIM_RTL="$(ECO_RTL)" SIM_DIR=$(ECO_OUT)/bench/sim

# Issue rate of the patched workload over the accepted entry counts, in the simulator
eco-throughput: $(ECO_SRC)/.patched
	THROUGHPUT_SIM="$(SIM_RUN)" THROUGHPUT_DESIGN=eco/design.json THROUGHPUT_LIMITS=signoff/liq_eco.limits.toml \
	  OUT=$(ECO_OUT)/throughput scripts/throughput.sh

ECO_CHECKS := eco-placed-check eco-flow-check eco-scan-shift eco-clock-report eco-reset-check eco-throughput \
  handoff-check pin-access-liq_eco

.PHONY: eco-placed-check eco-flow-check eco-scan-shift eco-clock-report eco-reset-check eco-throughput

# Changed cells on the late change's routed layout, with the removed ones where the frozen layout had them.
# runs/eco_changes.png is a copy of it.
$(ECO_FLOW)/eco_changes.png: $(call eco_sums,scripts/eco_picture.py scripts/layout_units.py scripts/gds_merge.py \
    $(FLOW_DIR)/settings.tcl $(ECO_FLOW)/final.def $(ECO_FLOW)/reports/eco_changes_routed.txt $(FLOW_OUT)/final.def)
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $(FLOW_DIR)/settings.tcl $(ECO_FLOW)/final.def \
	  $(ECO_FLOW)/reports/eco_changes_routed.txt $(FLOW_OUT)/final.def $@ 900 \
	  > $(ECO_OUT)/eco_picture.log 2>&1 || { tail -n 5 $(ECO_OUT)/eco_picture.log; exit 1; }
	tail -n 1 $(ECO_OUT)/eco_picture.log

eco-picture: $(ECO_FLOW)/eco_changes.png

.PHONY: eco-picture
