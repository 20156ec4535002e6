SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF := signoff
SIGNOFF_CORES ?= 8

-include flow/lane.mk
-include flow/top.mk
-include flow/checks_sim.mk
-include flow/checks_measure.mk
-include flow/checks_views.mk

# the top is placed against the placed lane's abstract, its netlist and
# floorplan written against the lane's floorplan abstract
$(TOP_FLOW)/place.sum: | lane-abstract-placed
$(TOP_FLOW)/netlist.sum $(TOP_FLOW)/floorplan.sum: | lane-abstract-floorplan

.PHONY: all bench early lane-early top-early lane-gate-cases top-check-cases lock signoff signoff-lane signoff-top own-checks

all: lane-abstract lane-gds top-final

# sign-off checks that need only the sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/bje_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bje_lane.bench
	$(SIGNOFF) run signoff/bje_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bje_top.bench

# constraints and taps before routing
lane-early: lane-place
	$(SIGNOFF) run signoff/bje_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_PLACED_ODB) --out $(BUILD)/signoff/bje_lane.early

top-early: top-place
	$(SIGNOFF) run signoff/bje_top.toml -j $(SIGNOFF_CORES) --early $(TOP_PLACED_ODB) --out $(BUILD)/signoff/bje_top.early

early: lane-early top-early

# A run on a damaged input must fail, and its log must hold every finding
# listed for it.
# $(1) make goal and settings, $(2) log, $(3) file of findings, one a line
define rejects
	@mkdir -p $(dir $(strip $(2)))
	@if $(MAKE) --no-print-directory $(1) > $(strip $(2)) 2>&1; then echo "$(strip $(2)): accepted, but it must fail"; exit 1; fi
	@while IFS= read -r finding; do \
	  grep -Fq -- "$$finding" $(2) || { echo "$(strip $(2)): failed without the finding '$$finding'"; exit 1; }; \
	done < $(3)
	@echo "$(strip $(2)): rejected with the findings of $(strip $(3))"
endef

# the gate and the floorplan check must reject damaged inputs, side by side,
# one thread each
LANE_REJECTS := gate_unmatched_port gate_mirrored_east_bank check_mirrored_east_bank check_widened_outline \
  check_crowded_floorplan
LANE_CASE_JOBS ?= 3
.PHONY: $(addprefix lane-reject-,$(LANE_REJECTS))

lane-gate-cases: lane-place
	$(MAKE) --no-print-directory -j $(LANE_CASE_JOBS) --output-sync=target $(addprefix lane-reject-,$(LANE_REJECTS))

lane-reject-gate_unmatched_port: lane-place
	$(call rejects,lane-gate-again LANE_GATE_SDC=tests/cases/lane_unmatched_port.sdc LANE_GATE_LOG=gate_unmatched_port LANE_CHECK_CORES=1,\
	  $(LANE_WORK)/cases/gate_unmatched_port.log,tests/cases/findings/lane_gate_unmatched_port.txt)

lane-reject-gate_mirrored_east_bank: lane-case-mirrored_east_bank
	$(call rejects,lane-gate-again LANE_GATE_ODB=$(LANE_WORK)/cases/mirrored_east_bank.odb LANE_GATE_LOG=gate_mirrored_east_bank LANE_CHECK_CORES=1,\
	  $(LANE_WORK)/cases/gate_mirrored_east_bank.log,tests/cases/findings/lane_gate_mirrored_east_bank.txt)

lane-reject-check_mirrored_east_bank: lane-case-mirrored_east_bank
	$(call rejects,lane-check LANE_CHECK_ODB=$(LANE_WORK)/cases/mirrored_east_bank.odb LANE_CHECK_LOG=check_mirrored_east_bank LANE_CHECK_CORES=1,\
	  $(LANE_WORK)/cases/check_mirrored_east_bank.log,tests/cases/findings/lane_check_mirrored_east_bank.txt)

lane-reject-check_widened_outline: lane-case-widened_outline
	$(call rejects,lane-check LANE_CHECK_ODB=$(LANE_WORK)/cases/widened_outline.odb LANE_CHECK_FLOORPLAN_ODB=$(LANE_WORK)/cases/widened_outline.odb \
	  LANE_CHECK_LOG=check_widened_outline LANE_CHECK_CORES=1,\
	  $(LANE_WORK)/cases/check_widened_outline.log,tests/cases/findings/lane_check_widened_outline.txt)

lane-reject-check_crowded_floorplan: lane-case-crowded_floorplan lane-place
	$(call rejects,lane-check LANE_CHECK_FLOORPLAN_ODB=$(LANE_WORK)/cases/crowded_floorplan.odb \
	  LANE_CHECK_LOG=check_crowded_floorplan LANE_CHECK_CORES=1,\
	  $(LANE_WORK)/cases/check_crowded_floorplan.log,tests/cases/findings/lane_check_crowded_floorplan.txt)

# The whole sign-off: both levels to GDS, the command at each level, then
# the project's own scripts. Every part runs, and the target fails if any
# did. The top is placed beside the lane's tree and routing, the lane's
# checks run beside the top's flow, and the top's own checks beside the
# command's run on the top. The top's router (up to 33 GB) and the command
# on the top (about 19 GB) never overlap.
SIGNOFF_LANE_STEPS = signoff-lane scan-sim-lane measure-lane
SIGNOFF_TOP_STEPS = signoff-top drc-nested-macros drc-nested-macros-cases
SIGNOFF_OWN_STEPS = scan-sim-top reset-sim measure-top \
  flat-timing-slow-func flat-timing-fast-func flat-timing-slow-shift flat-timing-fast-shift top-merge-cases top-eco-cases
SIGNOFF_STEPS = $(SIGNOFF_LANE_STEPS) $(SIGNOFF_TOP_STEPS) $(SIGNOFF_OWN_STEPS)
SIGNOFF_LOG := $(BUILD)/signoff/steps.log
# cores of the command at each level while other work runs beside it
SIGNOFF_LANE_CORES := 5
SIGNOFF_TOP_CORES := 12

signoff:
	@mkdir -p $(dir $(SIGNOFF_LOG)); rm -f $(SIGNOFF_LOG); \
	steps() { \
	  for step in "$$@"; do \
	    if $(MAKE) --no-print-directory $$step SIGNOFF_CORES=$$cores; then echo "passed $$step"; \
	    else echo "FAILED $$step"; fi >> $(SIGNOFF_LOG); \
	  done; \
	}; \
	built() { \
	  if $(MAKE) --no-print-directory "$$@"; then echo "passed $$*" >> $(SIGNOFF_LOG); \
	  else echo "FAILED $$*" >> $(SIGNOFF_LOG); return 1; fi; \
	}; \
	cores=$(SIGNOFF_CORES); \
	built lane-abstract-placed; \
	built top-place & top_place=$$!; \
	built lane-abstract lane-gds; lane=$$?; \
	wait $$top_place; \
	if [ $$lane -eq 0 ]; then (cores=$(SIGNOFF_LANE_CORES); steps $(SIGNOFF_LANE_STEPS)) & lane_steps=$$!; \
	else for step in $(SIGNOFF_LANE_STEPS); do echo "FAILED $$step" >> $(SIGNOFF_LOG); done; fi; \
	built top-final; top=$$?; \
	[ -z "$${lane_steps:-}" ] || wait $$lane_steps; \
	if [ $$top -eq 0 ]; then \
	  (cores=$(SIGNOFF_TOP_CORES); steps $(SIGNOFF_TOP_STEPS)) & top_steps=$$!; \
	  steps $(SIGNOFF_OWN_STEPS); wait $$top_steps; \
	else for step in $(SIGNOFF_TOP_STEPS) $(SIGNOFF_OWN_STEPS); do echo "FAILED $$step" >> $(SIGNOFF_LOG); done; fi; \
	for step in $(SIGNOFF_STEPS); do \
	  grep -Eq "^(passed|FAILED) $$step$$" $(SIGNOFF_LOG) || echo "FAILED $$step (no verdict)" >> $(SIGNOFF_LOG); \
	done; \
	cat $(SIGNOFF_LOG); \
	if grep -q '^FAILED' $(SIGNOFF_LOG); then echo "signoff: failed: $$(grep '^FAILED' $(SIGNOFF_LOG) | cut -d' ' -f2 | sort -u | tr '\n' ' ')"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-lane: lane-abstract lane-gds
	$(SIGNOFF) run signoff/bje_lane.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/bje_lane

signoff-top: top-final
	$(SIGNOFF) run signoff/bje_top.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/bje_top

flat-timing-%: top-final
	$(MAKE) --no-print-directory flat-timing CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*))
