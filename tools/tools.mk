# Tool commands and their common options, for every make fragment of the project

# Synthesis
SYNTH ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_VT ?= LVT RVT
# The lines of the log that give the timing aim and the register proof
SYNTH_SUMMARY = grep -E 'FLOW-040|PROOF-001'
SYNTH_RUN = TMPDIR=/tmp SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" $(SYNTH) tools/synth.tcl
# A netlist patch module: SOURCE TOP OUT_FILE [CONSTRAINTS.sdc] [PARAMETER=VALUE ..]
SYNTH_PATCH_RUN = TMPDIR=/tmp $(SYNTH) tools/synth_patch.tcl

# Place and route
PNR ?= laypnr
PNR_THREADS ?= 4

# Simulation
SIM ?= poppy
SIM_THREADS ?= 4

# Equivalence
EQUIV ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_RUN = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	bash tools/equiv/run.sh

# The late change's placement was developed and counted at 4 threads, and a run of the layout tool repeats exactly
# only at the same count.
PNR_ECO_PLACE_THREADS := 4
PNR_ECO_PLACE_RUN = $(PNR) -threads $(PNR_ECO_PLACE_THREADS) -no_splash -exit

-include tools/sim.mk
-include tools/pnr.mk
