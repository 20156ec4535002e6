MEASURE_WORK := build/measure
MEASURE_STAGE ?= final
MEASURE_LANE_RESULTS := build/lane/results/asap7/bje_lane/base
MEASURE_TOP_RESULTS := build/top_flow/results/asap7/bje_top/base
MEASURE_PLACED := $(MEASURE_WORK)/placed
CORNER ?= slow
MODE ?= func

# The placed stage has no extraction, so its netlists and SPEF are estimated
# here, and its clocks stay ideal for flat timing because there is no tree.
ifeq ($(MEASURE_STAGE),placed)
MEASURE_LANE_ODB := $(MEASURE_LANE_RESULTS)/3_place.odb
MEASURE_TOP_ODB := $(MEASURE_TOP_RESULTS)/3_place.odb
MEASURE_LANE_NETLIST := $(MEASURE_PLACED)/bje_lane.v
MEASURE_LANE_SPEF := $(MEASURE_PLACED)/bje_lane.spef
MEASURE_TOP_NETLIST := $(MEASURE_PLACED)/bje_top.v
MEASURE_TOP_SPEF := $(MEASURE_PLACED)/bje_top.spef
MEASURE_IDEAL_CLOCKS := 1
else
MEASURE_LANE_ODB := $(MEASURE_LANE_RESULTS)/6_final.odb
MEASURE_TOP_ODB := $(MEASURE_TOP_RESULTS)/6_final.odb
MEASURE_LANE_NETLIST := $(MEASURE_LANE_RESULTS)/6_final.v
MEASURE_LANE_SPEF := $(MEASURE_LANE_RESULTS)/6_final.spef
MEASURE_TOP_NETLIST := $(MEASURE_TOP_RESULTS)/6_final.v
MEASURE_TOP_SPEF := $(MEASURE_TOP_RESULTS)/6_final.spef
MEASURE_IDEAL_CLOCKS := 0
endif
MEASURE_LOGS := $(MEASURE_WORK)/$(MEASURE_STAGE)

# The tree builder's dummy loads (clkload*) balance a leaf with their input
# and drive no net, so their outputs carry no parasitics.
export MEASURE_UNANNOTATED ?= clkload*/Y */clkload*/Y

# Liberty of a corner as the lane's flow reads it: the platform's
# SLOW_LIB_FILES, TYP_LIB_FILES or FAST_LIB_FILES, with the macros
measure_libs = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/lane/config.mk) WORK_HOME=$(abspath $(MEASURE_WORK)) \
  print-$(if $(filter fast,$(1)),FAST,$(if $(filter typ,$(1)),TYP,SLOW))_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')

MEASURE_STA = sta -no_init -no_splash -threads 2 -exit
MEASURE_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
MEASURE_INPUTS = LANE_ODB=$(MEASURE_LANE_ODB) LANE_SPEF=$(MEASURE_LANE_SPEF) TOP_ODB=$(MEASURE_TOP_ODB) \
  FLAT_LANE_NETLIST=$(MEASURE_LANE_NETLIST) FLAT_LANE_SPEF=$(MEASURE_LANE_SPEF) \
  FLAT_TOP_NETLIST=$(MEASURE_TOP_NETLIST) FLAT_TOP_SPEF=$(MEASURE_TOP_SPEF) \
  MEASURE_IDEAL_CLOCKS=$(MEASURE_IDEAL_CLOCKS)

# $(1) log name, $(2) corner, $(3) tool and script
define measure_run
	@mkdir -p $(MEASURE_LOGS)
	set -o pipefail; $(MEASURE_INPUTS) MEASURE_CORNER=$(2) MEASURE_LIBS='$(if $(2),$(call measure_libs,$(2)))' \
	  $(3) 2>&1 | (grep -v STA-1212 || true) | tee $(MEASURE_LOGS)/$(1).log
endef

.PHONY: measure-lane measure-top flat-timing measure-cases measure-placed-views \
  measure-lane-utilization measure-slvt measure-top-channels

measure-lane: measure-lane-skew-slow measure-lane-skew-fast measure-lane-utilization
measure-top: measure-top-skew-slow measure-top-skew-fast measure-slvt measure-top-channels

measure-lane-skew-%: $(MEASURE_LANE_SPEF)
	$(call measure_run,lane_skew_$*,$*,$(MEASURE_OPENROAD) scripts/measure/lane_skew.tcl)

measure-lane-utilization:
	$(call measure_run,lane_utilization,,LANE_PLACED_ODB=$(MEASURE_LANE_RESULTS)/3_place.odb $(MEASURE_OPENROAD) scripts/measure/lane_utilization.tcl)

measure-top-skew-%: $(MEASURE_LANE_SPEF) $(MEASURE_TOP_SPEF)
	$(call measure_run,top_skew_$*,$*,MEASURE_MODE=func $(MEASURE_STA) scripts/measure/flat_skew.tcl)

measure-slvt:
	$(call measure_run,slvt_share,,$(MEASURE_OPENROAD) scripts/measure/slvt_share.tcl)

measure-top-channels:
	$(call measure_run,top_channels,,$(MEASURE_OPENROAD) scripts/measure/top_channels.tcl)

flat-timing: $(MEASURE_LANE_SPEF) $(MEASURE_TOP_SPEF)
	$(call measure_run,flat_timing_$(MODE)_$(CORNER),$(CORNER),MEASURE_MODE=$(MODE) \
	  MEASURE_OUTPUT=$(MEASURE_LOGS)/flat_$(MODE)_$(CORNER) $(MEASURE_STA) scripts/measure/flat_timing.tcl)

# estimated views of the placed levels, for MEASURE_STAGE=placed
measure-placed-views: $(MEASURE_PLACED)/bje_lane.spef $(MEASURE_PLACED)/bje_top.spef

$(MEASURE_PLACED)/%.spef: MEASURE_PLACED_ODB = $(if $(filter bje_lane,$*),$(MEASURE_LANE_RESULTS),$(MEASURE_TOP_RESULTS))/3_place.odb
$(MEASURE_PLACED)/%.spef:
	set -o pipefail; ESTIMATE_ODB=$(MEASURE_PLACED_ODB) ESTIMATE_LIBS='$(call measure_libs,slow)' \
	  ESTIMATE_SPEF=$@ ESTIMATE_VERILOG=$(@:.spef=.v) \
	  $(MEASURE_OPENROAD) scripts/measure/estimate_views.tcl 2>&1 | (grep -v STA-1212 || true) | tail -5

# damaged copies from tests/cases, each of which must fail its figure
MEASURE_CASES := $(MEASURE_WORK)/cases

# $(1) target, $(2) settings, $(3) log, $(4) figure that must fail
define measure_case
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) MEASURE_LOGS=$(MEASURE_CASES)
	grep -q '^figure $(4) .* FAIL$$' $(MEASURE_CASES)/$(3).log
endef

measure-cases:
	@mkdir -p $(MEASURE_CASES)
	CASE_ODB=$(MEASURE_LANE_ODB) CASE_OUTPUT=$(MEASURE_CASES)/lane_all_slvt.odb \
	  $(MEASURE_OPENROAD) tests/cases/lane_all_slvt.tcl
	$(call measure_case,measure-slvt,MEASURE_LANE_ODB=$(MEASURE_CASES)/lane_all_slvt.odb,slvt_share,slvt_share_hierarchy_pct)
	CASE_ODB=$(MEASURE_TOP_ODB) CASE_OUTPUT=$(MEASURE_CASES)/top_lane_nudged_east.odb \
	  $(MEASURE_OPENROAD) tests/cases/top_lane_nudged_east.tcl
	$(call measure_case,measure-top-channels,MEASURE_TOP_ODB=$(MEASURE_CASES)/top_lane_nudged_east.odb,top_channels,top_south_gap_max_um)
	CASE_ODB=$(MEASURE_LANE_ODB) CASE_OUTPUT=$(MEASURE_CASES)/lane_slow_clock_sink CASE_PIN=u_queue/u_low/u_macro/rclk \
	  CASE_BUFFERS=24 $(MEASURE_OPENROAD) tests/cases/measure_delay_chain.tcl
	$(call measure_case,measure-lane-skew-slow,MEASURE_LANE_ODB=$(MEASURE_CASES)/lane_slow_clock_sink.odb,lane_skew_slow,lane_skew_clk_slow_ps)
	CASE_ODB=$(MEASURE_TOP_ODB) CASE_OUTPUT=$(MEASURE_CASES)/top_slow_lane_input CASE_PIN=u_lane_7/cmd_valid \
	  CASE_BUFFERS=60 $(MEASURE_OPENROAD) tests/cases/measure_delay_chain.tcl
	$(call measure_case,flat-timing,MEASURE_TOP_NETLIST=$(MEASURE_CASES)/top_slow_lane_input.v CORNER=slow MODE=func,flat_timing_func_slow,setup_into_lanes_wns_func_slow_ps)

# The top's DRC on the lanes' SRAMs. The lane's sign-off judges its SRAMs
# as black boxes with their LEF pins as metal; the top's reads the lane's
# GDS, where the kit's SRAM cells are empty, so the lane's grid vias onto
# the SRAMs' M4 supply pins stand alone there. Every marker of these rules
# must lie inside an SRAM footprint of a lane (scripts/drc_nested_macros.py).
DRC_NESTED_RULES := M4.W.3
DRC_NESTED_ARGS = $(MEASURE_TOP_RESULTS)/6_final.def $(MEASURE_LANE_RESULTS)/6_final.def \
	$(FLOW_HOME)/platforms/asap7/lef $(DRC_NESTED_RULES)

.PHONY: drc-nested-macros drc-nested-macros-cases
drc-nested-macros:
	python3 scripts/drc_nested_macros.py build/signoff/bje_top/drc/violations.txt $(DRC_NESTED_ARGS)

# a marker of the rule in the hub, beside one over lane 4's bank, must fail
# the check itself (status 1), not on a missing input (status 2)
drc-nested-macros-cases:
	python3 scripts/drc_nested_macros.py tests/cases/drc_marker_outside_sram.txt $(DRC_NESTED_ARGS); \
	test $$? -eq 1
