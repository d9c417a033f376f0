# Hand-off views of the frozen and the late change's databases, of the two speed grades' and of liq_dense's

HANDOFF_OUT ?= build/handoff
HANDOFF_FROZEN ?= $(FLOW_OUT)
HANDOFF_ECO ?= $(ECO_FLOW)
HANDOFF_GRADE ?= $(GRADE_FLOW)
HANDOFF_LP ?= $(LP_FLOW)

# Each database's views are made by a make that reads no layout rules, so they take the database as it stands
# and never start a layout stage.
HANDOFF_MAKE_VIEWS = $(MAKE) --no-print-directory -f tools/tools.mk -f mk/handoff.mk FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC)
HANDOFF_MAKE = $(HANDOFF_MAKE_VIEWS) handoff-views

# The timing views rest on the sign-off's own extraction of each database, which a sign-off run of that group
# alone writes for every corner; the layout tool's extraction gives the nets 8% more capacitance.
handoff-liq:
	signoff run signoff/liq.toml --only parasitics --out $(HANDOFF_OUT)/signoff_liq -j $(JOBS)
	$(HANDOFF_MAKE) HANDOFF_DB_DIR=$(HANDOFF_FROZEN) HANDOFF_DIR=$(HANDOFF_OUT)/liq \
	  HANDOFF_SPEF_DIR=$(HANDOFF_OUT)/signoff_liq/parasitics

handoff-liq_eco:
	signoff run signoff/liq_eco.toml --only parasitics --out $(HANDOFF_OUT)/signoff_liq_eco -j $(JOBS)
	$(HANDOFF_MAKE) HANDOFF_DB_DIR=$(HANDOFF_ECO) HANDOFF_DIR=$(HANDOFF_OUT)/liq_eco \
	  HANDOFF_SPEF_DIR=$(HANDOFF_OUT)/signoff_liq_eco/parasitics

# The grade's views read the constraints at its own period, in every session, and are made again when the design
# description that gives the period changes.
handoff-liq_1ghz:
	$(if $(GRADE_PERIOD),,$(error the speed grade's period GRADE_PERIOD is not set))
	signoff run signoff/liq_1ghz.toml --only parasitics --out $(HANDOFF_OUT)/signoff_liq_1ghz -j $(JOBS)
	$(HANDOFF_MAKE) HANDOFF_DB_DIR=$(HANDOFF_GRADE) HANDOFF_DIR=$(HANDOFF_OUT)/liq_1ghz \
	  HANDOFF_SPEF_DIR=$(HANDOFF_OUT)/signoff_liq_1ghz/parasitics \
	  HANDOFF_PERIOD=$(GRADE_PERIOD) HANDOFF_EXTRA_INPUTS=$(GRADE_DESIGN)

handoff-liq_1ghz_lp:
	$(if $(LP_PERIOD),,$(error the low-power grade's period LP_PERIOD is not set))
	signoff run signoff/liq_1ghz_lp.toml --only parasitics --out $(HANDOFF_OUT)/signoff_liq_1ghz_lp -j $(JOBS)
	$(HANDOFF_MAKE) HANDOFF_DB_DIR=$(HANDOFF_LP) HANDOFF_DIR=$(HANDOFF_OUT)/liq_1ghz_lp \
	  HANDOFF_SPEF_DIR=$(HANDOFF_OUT)/signoff_liq_1ghz_lp/parasitics \
	  HANDOFF_PERIOD=$(LP_PERIOD) HANDOFF_EXTRA_INPUTS=$(LP_DESIGN)

# The views of liq_dense, the smaller outline, read its own layout settings in every session.
handoff-liq_dense:
	$(if $(DENSE_PERIOD),,$(error the period of liq_dense DENSE_PERIOD is not set))
	signoff run signoff/liq_dense.toml --only parasitics --out $(HANDOFF_OUT)/signoff_liq_dense -j $(JOBS)
	$(HANDOFF_MAKE) HANDOFF_DB_DIR=$(DENSE_FLOW) HANDOFF_DIR=$(HANDOFF_OUT)/liq_dense \
	  HANDOFF_SPEF_DIR=$(HANDOFF_OUT)/signoff_liq_dense/parasitics \
	  HANDOFF_PERIOD=$(DENSE_PERIOD) HANDOFF_EXTRA_INPUTS="$(DENSE_DESIGN) $(DENSE_SETTINGS)" \
	  HANDOFF_EXTRA_SETTINGS=$(DENSE_SETTINGS)

handoff: handoff-liq handoff-liq_eco handoff-liq_1ghz handoff-liq_1ghz_lp

# The frozen block's abstract alone, which needs no extraction
handoff-abstract-liq:
	$(HANDOFF_MAKE_VIEWS) HANDOFF_DB_DIR=$(HANDOFF_FROZEN) HANDOFF_DIR=$(HANDOFF_OUT)/liq $(HANDOFF_OUT)/liq/liq.lef

# Views of one database
# Every corner's timing model and parasitics, and every mode's constraints, come from a session of their own, so
# that no view takes another corner's delays.
HANDOFF_DB_DIR ?= $(FLOW_OUT)
HANDOFF_DIR ?= $(HANDOFF_OUT)/liq
HANDOFF_CORNERS := slow typical fast
HANDOFF_TAG_slow := SS
HANDOFF_TAG_typical := TT
HANDOFF_TAG_fast := FF
HANDOFF_SPEF_DIR ?=
HANDOFF_MODES := func shift
# clk period in ps for the constraints; empty gives the released blocks' 850 MHz
HANDOFF_PERIOD ?=
HANDOFF_EXTRA_INPUTS ?=
# layout settings read after the common ones, as the block's flow read them
HANDOFF_EXTRA_SETTINGS ?=
HANDOFF_INPUTS := $(HANDOFF_DB_DIR)/12_finish.odb scripts/handoff.tcl $(FLOW_DIR)/settings.tcl $(FLOW_SDC) \
  $(HANDOFF_EXTRA_INPUTS)
HANDOFF_RUN = $(if $(HANDOFF_PERIOD),LIQ_CLK_PERIOD=$(HANDOFF_PERIOD) )FLOW_SETTINGS=$(FLOW_DIR)/settings.tcl \
  FLOW_EXTRA_SETTINGS=$(HANDOFF_EXTRA_SETTINGS) FLOW_SDC=$(FLOW_SDC) HANDOFF_DB=$(HANDOFF_DB_DIR)/12_finish.odb \
  HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) scripts/handoff.tcl

$(HANDOFF_DIR)/liq_%.lib $(HANDOFF_DIR)/liq_%.spef $(HANDOFF_DIR)/liq_%_clocks.txt: $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	HANDOFF_STEP=model HANDOFF_CORNER=$* $(if $(HANDOFF_SPEF_DIR),HANDOFF_PARASITICS=$(HANDOFF_SPEF_DIR)/$(HANDOFF_TAG_$*).spef) \
	  $(HANDOFF_RUN) > $(HANDOFF_DIR)/model_$*.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/model_$*.log; exit 1; }

$(HANDOFF_DIR)/liq_%.sdc: $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	HANDOFF_STEP=constraints HANDOFF_MODE=$* $(HANDOFF_RUN) > $(HANDOFF_DIR)/constraints_$*.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/constraints_$*.log; exit 1; }

$(HANDOFF_DIR)/liq.lef $(HANDOFF_DIR)/liq.v &: $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	HANDOFF_STEP=abstract $(HANDOFF_RUN) > $(HANDOFF_DIR)/abstract.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/abstract.log; exit 1; }

$(HANDOFF_DIR)/liq.gds: $(HANDOFF_DB_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,liq.gds liq.lef liq.v \
  $(foreach corner,$(HANDOFF_CORNERS),liq_$(corner).lib liq_$(corner).spef liq_$(corner)_clocks.txt) \
  $(foreach mode,$(HANDOFF_MODES),liq_$(mode).sdc))

handoff-views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

.DELETE_ON_ERROR:

# Drop-in check of the late change's views against the frozen block's
# It reads the views as they stand and never makes them, so a damaged copy can be checked alone. The budgets'
# driver comes from the kit's Liberty at each corner, and paths between clk and axi_clk carry the 50 ps by which
# the integration lets their pins differ.
HANDOFF_CHECK_FROZEN ?= $(HANDOFF_OUT)/liq
HANDOFF_CHECK_ECO ?= $(HANDOFF_OUT)/liq_eco
HANDOFF_CHECK_REPORT ?= $(HANDOFF_CHECK_ECO)/handoff_check.txt
HANDOFF_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_DRIVER_LIBS := --driver-lib slow=$(HANDOFF_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  --driver-lib typical=$(HANDOFF_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
  --driver-lib fast=$(HANDOFF_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The limits give scan enable no budget, so its arcs are held to the half clk period that the constraints give
# it, as the specification states for scan signals.
HANDOFF_CONSTRAINT_BUDGETS := --constraint-budget scan_en

handoff-check:
	python3 scripts/handoff_check.py $(HANDOFF_CHECK_FROZEN) $(HANDOFF_CHECK_ECO) --limits signoff/liq.limits.toml \
	  $(HANDOFF_DRIVER_LIBS) $(HANDOFF_CONSTRAINT_BUDGETS) --clock-offset 50 --report $(HANDOFF_CHECK_REPORT)

# Drop-in check of the speed grade's views
# The grade is held to the frozen block's outline, pin edges and pin order, where a pin may move along its edge
# only by the move that the integration notes give with its reason. Its arcs are held to its own budgets, and the
# frozen arcs to theirs.
HANDOFF_CHECK_GRADE ?= $(HANDOFF_OUT)/liq_1ghz
HANDOFF_CHECK_GRADE_REPORT ?= $(HANDOFF_CHECK_GRADE)/handoff_check.txt
HANDOFF_PIN_REASONS ?= doc/integration.rst

handoff-check-grade:
	python3 scripts/handoff_check.py $(HANDOFF_CHECK_FROZEN) $(HANDOFF_CHECK_GRADE) --name "speed grade" \
	  --limits signoff/liq_1ghz.limits.toml --frozen-limits signoff/liq.limits.toml \
	  --floorplan --pin-reasons $(HANDOFF_PIN_REASONS) \
	  $(HANDOFF_DRIVER_LIBS) $(HANDOFF_CONSTRAINT_BUDGETS) --clock-offset 50 --report $(HANDOFF_CHECK_GRADE_REPORT)

# Drop-in check of the low-power grade's views, held to the frozen block's floorplan and to its own budgets as
# the speed grade is
HANDOFF_CHECK_LP ?= $(HANDOFF_OUT)/liq_1ghz_lp
HANDOFF_CHECK_LP_REPORT ?= $(HANDOFF_CHECK_LP)/handoff_check.txt

handoff-check-lp:
	python3 scripts/handoff_check.py $(HANDOFF_CHECK_FROZEN) $(HANDOFF_CHECK_LP) --name "low-power speed grade" \
	  --limits signoff/liq_1ghz_lp.limits.toml --frozen-limits signoff/liq.limits.toml \
	  --floorplan --pin-reasons $(HANDOFF_PIN_REASONS) \
	  $(HANDOFF_DRIVER_LIBS) $(HANDOFF_CONSTRAINT_BUDGETS) --clock-offset 50 --report $(HANDOFF_CHECK_LP_REPORT)

# Drop-in check of liq_dense's views
# The notch and its pins must equal the frozen block's, and the north and east edges move in by the difference of
# the two boxes with their pins in place along them. Its arcs are held to its own budgets, which are liq's.
HANDOFF_CHECK_DENSE ?= $(HANDOFF_OUT)/liq_dense
HANDOFF_CHECK_DENSE_REPORT ?= $(HANDOFF_CHECK_DENSE)/handoff_check.txt

handoff-check-dense:
	python3 scripts/handoff_check.py $(HANDOFF_CHECK_FROZEN) $(HANDOFF_CHECK_DENSE) --name "dense block" \
	  --limits signoff/liq_dense.limits.toml --frozen-limits signoff/liq.limits.toml --smaller-box \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(HANDOFF_DRIVER_LIBS) $(HANDOFF_CONSTRAINT_BUDGETS) --clock-offset 50 --report $(HANDOFF_CHECK_DENSE_REPORT)

# Routes to every signal pin of a block's abstract
# A top of the abstract's own and a buffer in front of each pin, routed by the layout tool, which must leave no
# marker. It reads the abstract as it stands and never makes it.
PIN_ACCESS_BLOCKS := liq liq_eco liq_1ghz liq_1ghz_lp liq_dense
PIN_ACCESS_TARGETS := $(addprefix pin-access-,$(PIN_ACCESS_BLOCKS))
# box and notch of liq_dense
PIN_ACCESS_SETTINGS_liq_dense = $(DENSE_SETTINGS)

$(PIN_ACCESS_TARGETS): pin-access-%:
	@mkdir -p $(HANDOFF_OUT)/$*/pin_access
	FLOW_SETTINGS=$(FLOW_DIR)/settings.tcl FLOW_EXTRA_SETTINGS=$(PIN_ACCESS_SETTINGS_$*) \
	  PIN_ACCESS_LEF=$(HANDOFF_OUT)/$*/liq.lef \
	  PIN_ACCESS_OUT=$(HANDOFF_OUT)/$*/pin_access $(PNR_RUN) scripts/pin_access.tcl \
	  > $(HANDOFF_OUT)/$*/pin_access/pin_access.log 2>&1 \
	  || { grep -E '^pin access|PIN ACCESS|rror' $(HANDOFF_OUT)/$*/pin_access/pin_access.log | tail -n 12; exit 1; }
	grep -E '^pin access: [0-9]+ pins|PIN ACCESS' $(HANDOFF_OUT)/$*/pin_access/pin_access.log

.PHONY: handoff handoff-liq handoff-liq_eco handoff-liq_1ghz handoff-abstract-liq handoff-views handoff-check \
  handoff-check-grade handoff-liq_1ghz_lp handoff-check-lp handoff-liq_dense handoff-check-dense \
  $(PIN_ACCESS_TARGETS)
