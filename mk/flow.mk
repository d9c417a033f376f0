# Layout stages, each saved as a database and a DEF

ifndef PNR_RUN
include tools/pnr.mk
endif

FLOW_OUT ?= build/flow
FLOW_DIR ?= flow
FLOW_NETLIST ?= build/synth/liq.v
FLOW_SDC ?= constraints/liq.sdc
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# A derivative block names its own settings, read after the common ones, and further inputs of every stage
FLOW_EXTRA_SETTINGS ?=
FLOW_EXTRA_INPUTS ?=
FLOW_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/setup.tcl $(FLOW_SDC) $(FLOW_EXTRA_SETTINGS) $(FLOW_EXTRA_INPUTS)

# Content stamps
# A stamp is rewritten only when its file's content changes, so a stage reruns on new content, not on a new date.
FLOW_SUMS := $(FLOW_OUT)/sums
$(FLOW_SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flow_sums = $(addprefix $(FLOW_SUMS)/,$(addsuffix .sum,$(1)))

FORCE:

# A stage that fails leaves no database behind, so make never takes it for done
.DELETE_ON_ERROR:

# Stage NAME from SCRIPT, after stage BEFORE (none for the first), with further inputs
define flow_stage
$(FLOW_OUT)/$(1).odb: $(call flow_sums,$(FLOW_COMMON) $(FLOW_DIR)/$(2).tcl $(if $(3),$(FLOW_OUT)/$(3).odb,$(FLOW_NETLIST)) $(wildcard $(PNR_HOOKS)/$(2).tcl) $(4))
	@mkdir -p $(FLOW_OUT)/logs
	FLOW_RUN_DIR=$(FLOW_OUT) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(PNR_THREADS) \
	  FLOW_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" FLOW_HOOKS=$(PNR_HOOKS) FLOW_EXTRA_SETTINGS=$(FLOW_EXTRA_SETTINGS) \
	  $(if $(3),FLOW_DB_IN=$(FLOW_OUT)/$(3).odb) \
	  $(PNR_RUN) $(FLOW_DIR)/$(2).tcl > $(FLOW_OUT)/logs/$(1).log 2>&1 || (tail -20 $(FLOW_OUT)/logs/$(1).log; exit 1)

flow-$(2): $(FLOW_OUT)/$(1).odb
.PHONY: flow-$(2)
endef

$(eval $(call flow_stage,1_floorplan,floorplan,))
$(eval $(call flow_stage,2_macros,macros,1_floorplan))
$(eval $(call flow_stage,3_pins,pins,2_macros))
$(eval $(call flow_stage,4_power,power,3_pins))
$(eval $(call flow_stage,5_scan_swap,scan_swap,4_power))
$(eval $(call flow_stage,6_place,place,5_scan_swap))
$(eval $(call flow_stage,7_scan_stitch,scan_stitch,6_place))
$(eval $(call flow_stage,8_detail_place,detail_place,7_scan_stitch))
$(eval $(call flow_stage,9_clock,clock,8_detail_place,tools/pnr.mk))
$(eval $(call flow_stage,10_global_route,global_route,9_clock))
$(eval $(call flow_stage,11_route,route,10_global_route))
# A block whose routed timing still misses repairs it on extracted wires before fill (FLOW_ROUTE_REPAIR=1).
ifeq ($(FLOW_ROUTE_REPAIR),1)
$(eval $(call flow_stage,11_repair,route_repair,11_route))
$(eval $(call flow_stage,12_finish,finish,11_repair))
else
$(eval $(call flow_stage,12_finish,finish,11_route))
endif

# Placed design checks
# They read the placed DEF as it stands and never start the flow, so a damaged copy of it can be checked alone.
PLACED_DEF ?= $(FLOW_OUT)/8_detail_place.def
CHECK_REPORTS ?= $(FLOW_OUT)/reports
# A derivative's settings, as its flow read them, and its own bounds of the floorplan check. The released blocks
# leave both empty, so that their checks read the common settings and limits only.
CHECK_EXTRA_SETTINGS ?=
CHECK_BOUNDS ?=

floorplan-check: $(PLACED_DEF)
	@mkdir -p $(CHECK_REPORTS)
	FLOW_SETTINGS=$(FLOW_DIR)/settings.tcl FLOW_EXTRA_SETTINGS=$(CHECK_EXTRA_SETTINGS) FLOW_CHECK_BOUNDS=$(CHECK_BOUNDS) \
	  FLOW_DEF=$(PLACED_DEF) $(PNR_RUN) scripts/floorplan_check.tcl > $(CHECK_REPORTS)/floorplan_check.txt 2>&1 \
	  || { grep -E "^FAIL|^Error" $(CHECK_REPORTS)/floorplan_check.txt; tail -n 1 $(CHECK_REPORTS)/floorplan_check.txt; exit 1; }
	@tail -n 1 $(CHECK_REPORTS)/floorplan_check.txt

vt-mix: $(PLACED_DEF)
	@mkdir -p $(CHECK_REPORTS)
	python3 scripts/vt_mix.py $(PLACED_DEF) > $(CHECK_REPORTS)/vt_mix.txt || { cat $(CHECK_REPORTS)/vt_mix.txt; exit 1; }
	@tail -n 1 $(CHECK_REPORTS)/vt_mix.txt

flow-check: floorplan-check vt-mix

# Pictures
$(FLOW_OUT)/layout.png: $(call flow_sums,scripts/layout_picture.tcl $(FLOW_OUT)/8_detail_place.odb)
	FLOW_SETTINGS=$(FLOW_DIR)/settings.tcl FLOW_DEF=$(FLOW_OUT)/8_detail_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(FLOW_OUT)/logs/layout_picture.log 2>&1

# Routed layout with its wires, which runs/layout_routed.png is a copy of
$(FLOW_OUT)/layout_routed.png: $(call flow_sums,scripts/layout_picture.tcl $(FLOW_OUT)/final.def)
	@mkdir -p $(FLOW_OUT)/logs
	FLOW_SETTINGS=$(FLOW_DIR)/settings.tcl FLOW_DEF=$(FLOW_OUT)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(FLOW_OUT)/logs/routed_picture.log 2>&1

# Routed layout's cells by unit, which doc/layout.png is a copy of
$(FLOW_OUT)/layout_units.png: $(call flow_sums,scripts/layout_units.py scripts/gds_merge.py $(FLOW_DIR)/settings.tcl $(FLOW_OUT)/final.def)
	@mkdir -p $(FLOW_OUT)/logs
	$(KLAYOUT_PYTHON) scripts/layout_units.py $(FLOW_DIR)/settings.tcl $(FLOW_OUT)/final.def $@ 900 \
	  > $(FLOW_OUT)/logs/units_picture.log 2>&1 || (tail -n 5 $(FLOW_OUT)/logs/units_picture.log; exit 1)
	tail -n 1 $(FLOW_OUT)/logs/units_picture.log

flow-picture: $(FLOW_OUT)/layout.png $(FLOW_OUT)/layout_routed.png $(FLOW_OUT)/layout_units.png

# Final layout
# The last stage writes the final DEF and netlist beside its database.
$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v: $(FLOW_OUT)/12_finish.odb
	test -f $@

$(FLOW_OUT)/final.gds: $(call flow_sums,scripts/gds_merge.py $(FLOW_DIR)/settings.tcl $(FLOW_OUT)/final.def)
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(FLOW_DIR)/settings.tcl $(FLOW_OUT)/final.def $@ > $(FLOW_OUT)/logs/gds_merge.log 2>&1 \
	  || (cat $(FLOW_OUT)/logs/gds_merge.log; exit 1)
	tail -n 1 $(FLOW_OUT)/logs/gds_merge.log

flow: $(FLOW_OUT)/final.def $(FLOW_OUT)/final.gds

.PHONY: flow flow-check floorplan-check vt-mix flow-picture FORCE

# Scan shift through every chain of the final netlist, with the kit's cell models
SCAN_NETLIST ?= $(FLOW_OUT)/final.v
SCAN_CHAINS ?= $(FLOW_OUT)/reports/scan_chains.rpt
SCAN_OUT ?= build/scan_shift
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS := macros/fakeregfile_128x64.v macros/fakeregfile_32x46.v

scan-shift:
	SCAN_SIM="$(SIM_RUN)" python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_OUT) \
	  --cells $(SCAN_CELL_MODELS) --models $(SCAN_MACRO_MODELS)

# Clock insertion delay and skew at the port registers of the routed database, at both corners
CLOCK_DB ?= $(FLOW_OUT)/12_finish.odb
CLOCK_OUT ?= build/clock_report

clock-report:
	@mkdir -p $(CLOCK_OUT)
	for corner in slow fast; do \
	  FLOW_SETTINGS=$(FLOW_DIR)/settings.tcl FLOW_SDC=$(FLOW_SDC) CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner \
	    CLOCK_REPORT=$(CLOCK_OUT)/clock_$$corner.rpt $(PNR_RUN) scripts/clock_report.tcl \
	    > $(CLOCK_OUT)/clock_$$corner.log 2>&1 || { tail -n 5 $(CLOCK_OUT)/clock_$$corner.log; exit 1; }; \
	done
	cat $(CLOCK_OUT)/clock_slow.rpt $(CLOCK_OUT)/clock_fast.rpt > $(CLOCK_OUT)/clock.rpt
	cat $(CLOCK_OUT)/clock.rpt

.PHONY: scan-shift clock-report
