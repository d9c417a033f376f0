# Continuous integration

# The steps run in six lanes side by side, and the machine's 15 cores are shared out between the lanes: 8 to the
# layout lane (the layout tool's thread count), 5 to the frozen block's source groups, and 1 each to the source
# groups of the late change, the speed grade, the low-power grade and the dense block. The low-power lane then
# runs the lockstep simulation on 2, and the dense lane synthesizes on 4 and lays out on 8 once the frozen
# block's layout is done. Two such runs at one job each end sooner than the two one after the other at two jobs.
# The cores are oversubscribed by a few while the lanes overlap. .WAIT keeps the steps of a lane in order and
# needs GNU make 4.4.
CI_LOGS := $(BUILD)/ci
CI_SOURCE_GROUPS := lock,design,bench,coverage,mutants
CI_DERIVED_GROUPS := lock,design,bench
CI_SOURCE_JOBS := 5
CI_DERIVED_JOBS := 1
CI_EARLY_JOBS := 6
CI_PLACED := $(BUILD)/flow/8_detail_place
CI_STEPS := reset-check synth flow placed-check flow-check equiv early sources eco-src eco-groups grade-groups \
  lp-src lp-groups lockstep dense-src dense-groups dense-synth dense-flow dense-floorplan-check

# One step, with its output in its own log. The log is printed whole when the step ends, under a lock so that two
# lanes never mix their lines, and the step's result and time are kept for the table at the end.
define ci_step
@mkdir -p $(CI_LOGS); [ -f $(CI_LOGS)/start ] || date +%s > $(CI_LOGS)/start; \
start=$$(date +%s); offset=$$(( start - $$(cat $(CI_LOGS)/start) )); \
echo "ci: $(1) started at +$$offset s"; \
( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status = 0 ]; then result=passed; else result=FAILED; fi; \
echo "$$result $$offset $$seconds" > $(CI_LOGS)/$(1).status; \
{ flock 9; cat $(CI_LOGS)/$(1).log; echo "ci: $(1) $$result after $$seconds s"; } 9>> $(CI_LOGS)/print.lock; \
exit $$status
endef

# Layout lane
ci-reset-check:
	$(call ci_step,reset-check,$(MAKE) --no-print-directory reset-check)

ci-synth:
	$(call ci_step,synth,$(MAKE) --no-print-directory synth)

ci-flow: ci-synth
	$(call ci_step,flow,$(MAKE) --no-print-directory flow-detail_place)

ci-placed-check: ci-flow
	$(call ci_step,placed-check,$(MAKE) --no-print-directory placed-check)

ci-flow-check: ci-flow
	$(call ci_step,flow-check,$(MAKE) --no-print-directory flow-check)

ci-equiv: ci-flow
	$(call ci_step,equiv,$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(CI_PLACED).v)

ci-early: ci-flow
	$(call ci_step,early,signoff run $(CONFIG) --early $(CI_PLACED).def --out $(BUILD)/signoff/early -j $(CI_EARLY_JOBS))

ci-layout-lane: ci-reset-check .WAIT ci-synth .WAIT ci-flow .WAIT ci-placed-check .WAIT ci-flow-check .WAIT ci-equiv \
  .WAIT ci-early

# Frozen block's source groups
ci-sources:
	$(call ci_step,sources,signoff run $(CONFIG) --only $(CI_SOURCE_GROUPS) --out $(BUILD)/signoff/ci -j $(CI_SOURCE_JOBS))

# Late change and speed grade, both on the patched copy of the sources
ci-eco-src:
	$(call ci_step,eco-src,$(MAKE) --no-print-directory eco-src)

ci-eco-groups: ci-eco-src
	$(call ci_step,eco-groups,signoff run $(ECO_CONFIG) --only $(CI_DERIVED_GROUPS) --out $(BUILD)/signoff/ci_eco -j $(CI_DERIVED_JOBS))

ci-grade-groups: ci-eco-src
	$(call ci_step,grade-groups,signoff run $(GRADE_CONFIG) --only $(CI_DERIVED_GROUPS) --out $(BUILD)/signoff/ci_grade -j $(CI_DERIVED_JOBS))

# Low-power grade, on its gated copy of the patched sources, and its lockstep run against the ungated sources
ci-lp-src: ci-eco-src
	$(call ci_step,lp-src,$(MAKE) --no-print-directory lp-src)

ci-lp-groups: ci-lp-src
	$(call ci_step,lp-groups,signoff run $(LP_CONFIG) --only $(CI_DERIVED_GROUPS) --out $(BUILD)/signoff/ci_lp -j $(CI_DERIVED_JOBS))

ci-lockstep: ci-lp-src
	$(call ci_step,lockstep,$(MAKE) --no-print-directory lp-lockstep)

ci-lp-lane: ci-lp-groups .WAIT ci-lockstep

# Dense block: its source groups, synthesis, and the layout to detailed placement with its floorplan check. Its
# pins come from the frozen block's pin stage, which the layout lane makes.
ci-dense-src: ci-lp-src
	$(call ci_step,dense-src,$(MAKE) --no-print-directory dense-src)

ci-dense-groups: ci-dense-src
	$(call ci_step,dense-groups,signoff run $(DENSE_CONFIG) --only $(CI_DERIVED_GROUPS) --out $(BUILD)/signoff/ci_dense -j $(CI_DERIVED_JOBS))

ci-dense-synth: ci-dense-src
	$(call ci_step,dense-synth,$(MAKE) --no-print-directory dense-synth)

ci-dense-flow: ci-dense-synth ci-flow
	$(call ci_step,dense-flow,$(MAKE) --no-print-directory dense-stage STAGE=detail_place)

ci-dense-floorplan-check: ci-dense-flow
	$(call ci_step,dense-floorplan-check,$(MAKE) --no-print-directory dense-floorplan-check)

ci-dense-lane: ci-dense-groups .WAIT ci-dense-synth .WAIT ci-dense-flow .WAIT ci-dense-floorplan-check

# All lanes, then the table of steps
# The lanes keep going after a failed step (-k), so that every independent step still reports. A step that did
# not run, because a step that it needs failed, fails CI as well.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@date +%s > $(CI_LOGS)/start
	@$(MAKE) --no-print-directory -k -j 6 ci-layout-lane ci-sources ci-eco-groups ci-grade-groups ci-lp-lane \
	  ci-dense-lane; status=$$?; \
	echo; printf '%-14s %-8s %8s %8s\n' step result start_s seconds; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.status ]; then read -r result offset seconds < $(CI_LOGS)/$$step.status; \
	  else result="not run"; offset=-; seconds=-; fi; \
	  [ "$$result" = passed ] || status=1; \
	  printf '%-14s %-8s %8s %8s\n' $$step "$$result" $$offset $$seconds; \
	done; \
	echo "ci: $$( [ $$status = 0 ] && echo PASS || echo FAIL ) after $$(( $$(date +%s) - $$(cat $(CI_LOGS)/start) )) s"; \
	exit $$status

.PHONY: ci ci-layout-lane ci-lp-lane ci-dense-lane $(addprefix ci-,$(CI_STEPS))
