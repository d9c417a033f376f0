# Lockstep simulation of the low-power grade: its gated sources and the late change's ungated sources side by
# side on the same random traffic, compared at every output in every cycle

# The grade fragments may be read after this one, so the folders are set here too.
LP_OUT ?= build/grade_lp
ECO_OUT ?= build/eco
LOCKSTEP_GATED := $(LP_OUT)/src
LOCKSTEP_ECO := $(ECO_OUT)/src

LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CYCLES ?= 30000
LOCKSTEP_THREADS ?= 2
LOCKSTEP_OUT := $(LP_OUT)/lockstep
LOCKSTEP_UNGATED := $(LOCKSTEP_OUT)/ungated
LOCKSTEP_BENCH := scripts/replay_alloc_count.sv scripts/lockstep_tb.sv

# Ungated copy with every module and the package renamed, since both copies share one simulation
$(LOCKSTEP_UNGATED)/files.txt: $(LOCKSTEP_ECO)/.patched scripts/lockstep_copy.py
	rm -rf $(LOCKSTEP_UNGATED)
	python3 scripts/lockstep_copy.py --design $(LOCKSTEP_ECO)/design.json --root $(LOCKSTEP_ECO) --prefix ungated_ \
	  --out $(LOCKSTEP_UNGATED)

# One run per seed. A run ends at the first cycle in which an output differs, and fails if its traffic left a
# replay count at zero or a reset of either kind out.
lp-lockstep: SIM_THREADS = $(LOCKSTEP_THREADS)
lp-lockstep: $(LOCKSTEP_GATED)/.patched $(LOCKSTEP_ECO)/.patched $(LOCKSTEP_UNGATED)/files.txt $(LOCKSTEP_BENCH)
	@mkdir -p $(LOCKSTEP_OUT)
	@status=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_OUT)/seed$$seed.log; \
	  $(SIM_RUN) --top lockstep_tb $(LP_RTL) $$(cat $(LOCKSTEP_UNGATED)/files.txt) $(SIM_MACROS) \
	    $(LOCKSTEP_BENCH) +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) +period_ns=$(LP_PERIOD_NS) > $$log 2>&1 \
	    || status=1; \
	  grep -E '^(seed |replays |bank-conflict |way-mispredict |LOCKSTEP )' $$log \
	    || grep -v '^[[:space:]]*$$' $$log | tail -n 10; \
	  [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" = "LOCKSTEP PASS" ] || status=1; \
	done; \
	exit $$status

.PHONY: lp-lockstep
