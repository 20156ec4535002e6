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

# the top is synthesized and placed against the placed lane's abstract
$(TOP_FLOW)/synth.sum $(TOP_FLOW)/place.sum: | lane-abstract-placed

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

# the gate and the floorplan check must reject damaged inputs
lane-gate-cases: lane-place lane-case-mirrored_east_bank
	! $(MAKE) --no-print-directory lane-gate-again LANE_GATE_SDC=tests/cases/lane_unmatched_port.sdc
	! $(MAKE) --no-print-directory lane-gate-again LANE_GATE_ODB=$(LANE_WORK)/cases/mirrored_east_bank.odb
	! $(MAKE) --no-print-directory lane-check LANE_CHECK_ODB=$(LANE_WORK)/cases/mirrored_east_bank.odb

# The whole sign-off: both levels to GDS, the command at each level, then
# the project's own scripts. Every part runs, and the target fails if any did.
SIGNOFF_STEPS = signoff-lane signoff-top drc-nested-macros drc-nested-macros-cases scan-sim-lane scan-sim-top reset-sim measure-lane measure-top \
  flat-timing-slow-func flat-timing-fast-func flat-timing-slow-shift flat-timing-fast-shift top-merge-cases top-eco-cases

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-lane: lane-abstract lane-gds
	$(SIGNOFF) run signoff/bje_lane.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/bje_lane

signoff-top: top-final
	$(SIGNOFF) run signoff/bje_top.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/bje_top

flat-timing-%: top-final
	$(MAKE) --no-print-directory flat-timing CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*))
