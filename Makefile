SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF := signoff
SIGNOFF_CORES ?= 8

-include flow/lane.mk
-include flow/top.mk

# the top is synthesized and placed against the lane's abstract
$(TOP_FLOW)/synth.sum $(TOP_FLOW)/place.sum: | lane-abstract

.PHONY: all bench early lane-early top-early lane-gate-cases top-check-cases lock

all: lane-abstract top-place

# sign-off checks that need only the sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/bje_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bje_lane.bench
	$(SIGNOFF) run signoff/bje_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bje_top.bench

# constraints and taps before routing
lane-early: lane-place
	$(SIGNOFF) run signoff/bje_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_PLACED_ODB) --out $(BUILD)/signoff/bje_lane.early

top-early: lane-abstract top-place
	$(SIGNOFF) run signoff/bje_top.toml -j $(SIGNOFF_CORES) --early $(TOP_PLACED_ODB) --out $(BUILD)/signoff/bje_top.early

early: lane-early top-early

# the gate and the floorplan check must reject damaged inputs
lane-gate-cases: lane-place lane-case-mirrored_east_bank
	! $(MAKE) --no-print-directory lane-gate-again LANE_GATE_SDC=tests/cases/lane_unmatched_port.sdc
	! $(MAKE) --no-print-directory lane-gate-again LANE_GATE_ODB=$(LANE_WORK)/cases/mirrored_east_bank.odb
	! $(MAKE) --no-print-directory lane-check LANE_CHECK_ODB=$(LANE_WORK)/cases/mirrored_east_bank.odb
