SIMS := build/sims
SIM_CORES := 3

# scan shift at 100 MHz, on the final databases unless told otherwise
SCAN_LANE_ODB ?= build/lane/results/asap7/bje_lane/base/6_final.odb
SCAN_TOP_ODB ?= build/top_flow/results/asap7/bje_top/base/6_final.odb
SCAN_LANE_SIMULATOR ?= icarus
SCAN_TOP_SIMULATOR ?= verilator
SCAN_LANE_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/lane/config.mk)
SCAN_TOP_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/top/config.mk)
SCAN_LANE_WORK ?= $(SIMS)/scan_lane
SCAN_TOP_WORK ?= $(SIMS)/scan_top
SCAN_LANE_REPORT ?= $(SIMS)/scan_sim_lane.rpt
SCAN_TOP_REPORT ?= $(SIMS)/scan_sim_top.rpt

SCAN_SIM = SCAN_LANE_ODB=$(SCAN_LANE_ODB) SCAN_TOP_ODB=$(SCAN_TOP_ODB) \
	SCAN_LANE_CHAINS='$(SCAN_LANE_CHAINS)' SCAN_TOP_CHAINS='$(SCAN_TOP_CHAINS)' SIM_CORES=$(SIM_CORES) \
	bash scripts/scan_shift/scan_sim.sh

.PHONY: scan-sim-lane scan-sim-top scan-sim-cases reset-sim reset-sim-cases bench-cases sim-case-always

scan-sim-lane:
	@test -f $(SCAN_LANE_ODB) || { echo "scan-sim-lane: $(SCAN_LANE_ODB) is missing"; exit 1; }
	SCAN_LEVEL=lane SCAN_WORK=$(SCAN_LANE_WORK) SCAN_REPORT=$(SCAN_LANE_REPORT) \
		SCAN_SIMULATOR=$(SCAN_LANE_SIMULATOR) $(SCAN_SIM)

scan-sim-top:
	@test -f $(SCAN_LANE_ODB) || { echo "scan-sim-top: $(SCAN_LANE_ODB) is missing"; exit 1; }
	@test -f $(SCAN_TOP_ODB) || { echo "scan-sim-top: $(SCAN_TOP_ODB) is missing"; exit 1; }
	SCAN_LEVEL=top SCAN_WORK=$(SCAN_TOP_WORK) SCAN_REPORT=$(SCAN_TOP_REPORT) \
		SCAN_SIMULATOR=$(SCAN_TOP_SIMULATOR) $(SCAN_SIM)

# damaged copies of a database from tests/cases, each of which the scan
# simulation must reject
$(SIMS)/cases/%.odb: sim-case-always
	@mkdir -p $(@D)
	CASE_ODB=$(if $(filter lane_%,$*),$(SCAN_LANE_ODB),$(SCAN_TOP_ODB)) CASE_OUTPUT=$@ \
		openroad -exit -no_init -no_splash -threads 1 tests/cases/scan_$*.tcl

# A case passes only on the failure that it was made for, so that a run that
# cannot start is not taken for a rejection.
scan-sim-cases: $(SIMS)/cases/lane_cut_link.odb $(SIMS)/cases/lane_enable_tied.odb $(SIMS)/cases/top_crossed_link.odb
	rm -f $(SIMS)/cases/lane_cut_link.rpt $(SIMS)/cases/lane_enable_tied.rpt $(SIMS)/cases/top_crossed_link.rpt
	! $(MAKE) --no-print-directory scan-sim-lane SCAN_LANE_ODB=$(SIMS)/cases/lane_cut_link.odb \
		SCAN_LANE_WORK=$(SIMS)/cases/lane_cut_link SCAN_LANE_REPORT=$(SIMS)/cases/lane_cut_link.rpt
	grep -q 'is on no chain' $(SIMS)/cases/lane_cut_link.rpt
	! $(MAKE) --no-print-directory scan-sim-lane SCAN_LANE_ODB=$(SIMS)/cases/lane_enable_tied.odb \
		SCAN_LANE_WORK=$(SIMS)/cases/lane_enable_tied SCAN_LANE_REPORT=$(SIMS)/cases/lane_enable_tied.rpt
	grep -q 'bits differ' $(SIMS)/cases/lane_enable_tied.rpt
	! $(MAKE) --no-print-directory scan-sim-top SCAN_TOP_ODB=$(SIMS)/cases/top_crossed_link.odb \
		SCAN_TOP_WORK=$(SIMS)/cases/top_crossed_link SCAN_TOP_REPORT=$(SIMS)/cases/top_crossed_link.rpt
	grep -q 'crosses domains' $(SIMS)/cases/top_crossed_link.rpt

sim-case-always:

# four-state reset of the top and its lanes, from the synthesized netlists
RESET_TOP_NETLIST ?= build/top_flow/results/asap7/bje_top/base/1_2_yosys.v
RESET_LANE_NETLIST ?= build/lane/results/asap7/bje_lane/base/1_2_yosys.v
RESET_WORK ?= $(SIMS)/reset
RESET_REPORT ?= $(SIMS)/reset_sim.rpt
RESET_ARGS ?=

reset-sim:
	@test -f $(RESET_TOP_NETLIST) || { echo "reset-sim: $(RESET_TOP_NETLIST) is missing"; exit 1; }
	@test -f $(RESET_LANE_NETLIST) || { echo "reset-sim: $(RESET_LANE_NETLIST) is missing"; exit 1; }
	RESET_WORK=$(RESET_WORK) RESET_REPORT=$(RESET_REPORT) RESET_TOP_NETLIST=$(RESET_TOP_NETLIST) \
		RESET_LANE_NETLIST=$(RESET_LANE_NETLIST) RESET_ARGS='$(RESET_ARGS)' bash scripts/reset_sim/reset_sim.sh

# the ring clock domain left without its reset must show X on a control output
reset-sim-cases:
	rm -f $(SIMS)/cases/reset_ring_reset_dropped.rpt
	! $(MAKE) --no-print-directory reset-sim RESET_ARGS="$$(cat tests/cases/reset_sim_ring_reset_dropped.args)" \
		RESET_WORK=$(SIMS)/cases/reset_ring_reset_dropped RESET_REPORT=$(SIMS)/cases/reset_ring_reset_dropped.rpt
	grep -q 'is X or Z' $(SIMS)/cases/reset_ring_reset_dropped.rpt

# the lane bench must reject a lane whose res_done rises before any end marker
BENCH_CASE_WORK ?= $(SIMS)/cases/bench_done_without_marker
BENCH_CASE_SOURCES = $(patsubst rtl/bje_lane_output.sv,$(BENCH_CASE_WORK)/bje_lane_output.sv,$(shell python3 -c \
  'import json, tomllib; bench = tomllib.load(open("signoff/bje_lane.toml", "rb"))["extra_bench"][0]; \
  print(*json.load(open("designs/bje_lane.json"))["files"], *bench["files"])'))

bench-cases:
	rm -rf $(BENCH_CASE_WORK)
	mkdir -p $(BENCH_CASE_WORK)
	sed -f tests/cases/bench_done_without_marker.sed rtl/bje_lane_output.sv > $(BENCH_CASE_WORK)/bje_lane_output.sv
	! cmp -s rtl/bje_lane_output.sv $(BENCH_CASE_WORK)/bje_lane_output.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_CORES) \
		--Mdir $(BENCH_CASE_WORK)/obj --top-module bje_lane_tb -o bench \
		$(BENCH_CASE_SOURCES) sim/cells/ICGx1_ASAP7_75t_R.sv sim/macros/*.sv > $(BENCH_CASE_WORK)/build.log 2>&1
	$(BENCH_CASE_WORK)/obj/bench +seed=1 +period_ns=1 > $(BENCH_CASE_WORK)/sim.log 2>&1 || true
	grep -q '^BENCH FAIL' $(BENCH_CASE_WORK)/sim.log
	grep -q 'res_done high before an end marker' $(BENCH_CASE_WORK)/sim.log
