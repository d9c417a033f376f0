# Hand-off views of the frozen and the late change's databases

HANDOFF_OUT ?= build/handoff
HANDOFF_FROZEN ?= $(FLOW_OUT)
HANDOFF_ECO ?= $(ECO_FLOW)

# Each database's views are made by a make that reads no layout rules, so they take the database as it stands
# and never start a layout stage.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f tools/tools.mk -f mk/handoff.mk handoff-views \
  FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC)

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

handoff: handoff-liq handoff-liq_eco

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
HANDOFF_INPUTS := $(HANDOFF_DB_DIR)/12_finish.odb scripts/handoff.tcl $(FLOW_DIR)/settings.tcl $(FLOW_SDC)
HANDOFF_RUN = FLOW_SETTINGS=$(FLOW_DIR)/settings.tcl FLOW_SDC=$(FLOW_SDC) HANDOFF_DB=$(HANDOFF_DB_DIR)/12_finish.odb \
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

handoff-check:
	python3 scripts/handoff_check.py $(HANDOFF_CHECK_FROZEN) $(HANDOFF_CHECK_ECO) --limits signoff/liq.limits.toml \
	  --driver-lib slow=$(HANDOFF_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  --driver-lib typical=$(HANDOFF_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
	  --driver-lib fast=$(HANDOFF_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
	  --clock-offset 50 --report $(HANDOFF_CHECK_REPORT)

.PHONY: handoff handoff-liq handoff-liq_eco handoff-views handoff-check
