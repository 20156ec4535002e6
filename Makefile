SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF := signoff
SIGNOFF_CORES ?= 8

-include flow/lane.mk
-include flow/top.mk

.PHONY: all bench early ci lock

all: lane-place top-place

# sign-off checks that need only the sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/bje_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bje_lane.bench
	$(SIGNOFF) run signoff/bje_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bje_top.bench

early: lane-place top-synth
	$(SIGNOFF) run signoff/bje_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_PLACED_ODB) --out $(BUILD)/signoff/bje_lane.early
	$(SIGNOFF) run signoff/bje_top.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/bje_top.early

ci: bench lane-gate lane-check early
