TOP_FLOW := build/top_flow
TOP_RESULTS := $(TOP_FLOW)/results/asap7/bje_top/base
TOP_LOGS := $(TOP_FLOW)/logs/asap7/bje_top/base
TOP_SYNTH_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
# Global placement gives the same database at one and four threads, and
# resize and detailed placement at four and eight; more threads are no
# sooner on this die.
TOP_CORES := 4

# inputs, which a bring-up run can replace on the command line
ifeq ($(origin TOP_VERILOG_FILES),undefined)
TOP_VERILOG_FILES := $(shell tclsh flow/top/rtl_files.tcl bje_top rtl bje_lane)
endif
# The top is synthesized and placed against the placed lane's views, so it
# needs no routed lane until its clock tree. From the tree on it reads the
# routed lane's, whose clock latency the tree balances. Both LEFs are the
# same abstract of the same floorplan.
TOP_LANE_LEF ?= $(LANE_PLACED_ABSTRACT_DIR)/bje_lane.lef
TOP_LANE_LIB_SLOW ?= $(LANE_PLACED_ABSTRACT_DIR)/bje_lane_slow.lib
TOP_LANE_LIB_FAST ?= $(LANE_PLACED_ABSTRACT_DIR)/bje_lane_fast.lib
TOP_ROUTED_LANE_LIBS = TOP_LANE_LIB_SLOW=$(abspath $(LANE_ABSTRACT_LIB_SLOW)) TOP_LANE_LIB_FAST=$(abspath $(LANE_ABSTRACT_LIB_FAST))
# Yosys reads the lane's Liberty as a black box, for its pins alone, so the
# netlist is written against the lane's floorplan views while the lane is
# placed. It is the same byte for byte as against the placed lane's views.
TOP_NETLIST_LANE_LEF ?= $(LANE_FLOORPLAN_ABSTRACT_DIR)/bje_lane.lef
TOP_NETLIST_LANE_LIB ?= $(LANE_FLOORPLAN_ABSTRACT_DIR)/bje_lane_slow.lib

# the platform sets DONT_USE_CELLS with '=', so only the command line can extend it
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_FLOW) NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_VERILOG_FILES='$(TOP_VERILOG_FILES)' \
	TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) TOP_LANE_LIB_FAST=$(TOP_LANE_LIB_FAST)

TOP_NETLIST_ORFS = $(TOP_ORFS) TOP_LANE_LEF=$(TOP_NETLIST_LANE_LEF) TOP_LANE_LIB_SLOW=$(TOP_NETLIST_LANE_LIB) \
	TOP_LANE_LIB_FAST=$(TOP_NETLIST_LANE_LIB)

# the tree, routing and final stages take eight threads
TOP_LATE_CORES := 8
TOP_LATE_ORFS = $(TOP_ORFS) DESIGN_CONFIG=flow/top/route.mk NUM_CORES=$(TOP_LATE_CORES) $(TOP_ROUTED_LANE_LIBS) \
	TOP_LANE_GDS=$(abspath $(LANE_GDS))

TOP_NETLIST_INPUTS = $(TOP_VERILOG_FILES) $(TOP_NETLIST_LANE_LIB) flow/top/config.mk flow/top/rtl_files.tcl flow/sdc/bje_top.sdc
TOP_PLACE_HOOKS = bumps.tcl detail_place.tcl gate.tcl global_place.tcl lanes.tcl layer_rc.tcl paths.tcl pdn.tcl \
	pins.tcl plan.tcl ring_chain.tcl route.tcl route_registers.tcl rtl_files.tcl
# The top's database up to its pin placement reads the lane's outline and
# pins alone: against the lane's floorplan views it is the same byte for
# byte as against the placed lane's (run top-place-16). So it is built
# while the lane is placed, and global placement on reads the placed views.
TOP_FLOORPLAN_INPUTS = $(TOP_VERILOG_FILES) $(TOP_NETLIST_LANE_LEF) $(TOP_NETLIST_LANE_LIB) flow/top/config.mk \
	flow/sdc/bje_top.sdc $(addprefix flow/top/,$(TOP_PLACE_HOOKS)) \
	$(addprefix flow/scripts/,scan_domains.tcl scan_swap.tcl scan_stitch.tcl)
TOP_PLACE_INPUTS = $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_FAST) flow/top/config.mk \
	flow/sdc/bje_top.sdc $(addprefix flow/top/,$(TOP_PLACE_HOOKS)) \
	$(addprefix flow/scripts/,scan_domains.tcl scan_swap.tcl scan_stitch.tcl)
TOP_CTS_INPUTS = $(TOP_FLOW)/place.sum $(LANE_ABSTRACT_LIB_SLOW) $(LANE_ABSTRACT_LIB_FAST) flow/top/route.mk \
	flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/top/lane_clock.tcl
TOP_ROUTE_INPUTS = $(TOP_FLOW)/cts.sum flow/top/route.mk flow/top/routing.mk flow/top/pre_global_route.tcl
TOP_ECO_INPUTS = $(TOP_FLOW)/route.sum flow/top/routing.mk flow/top/eco.mk flow/top/eco.tcl flow/top/eco_vt.tcl flow/top/eco_vt_inputs.tcl flow/top/eco_vt_report.tcl flow/top/eco_vt_apply.tcl flow/top/eco_vt_wires.tcl flow/top/eco_extract.tcl \
	flow/top/layer_rc.tcl
TOP_FINAL_INPUTS = $(TOP_FLOW)/eco.sum $(LANE_GDS) flow/top/route.mk flow/top/routing.mk \
	flow/scripts/gds_merge_check.py \
	flow/top/final.mk flow/top/final_report.tcl flow/top/layer_rc.tcl
TOP_CHECK_INPUTS = scripts/check_top_floorplan.tcl flow/top/route_registers.tcl flow/scripts/scan_domains.tcl flow/top/config.mk

.PHONY: top-netlist top-floorplan top-gate top-place top-cts top-grt top-route top-eco top-eco-cases top-eco-case-hold top-final top-check top-bumps top-gate-again top-check-again top-check-cases top-merge-cases FORCE

top-netlist: $(TOP_FLOW)/netlist.done
top-floorplan: $(TOP_FLOW)/floorplan.done
top-gate: $(TOP_FLOW)/global.done
top-place: $(TOP_FLOW)/place.done
top-check: $(TOP_FLOW)/check.done
top-cts: $(TOP_FLOW)/cts.done
top-route: $(TOP_FLOW)/route.done
top-eco: $(TOP_FLOW)/eco.done
top-final: $(TOP_FLOW)/final.done

# A summary changes only with the content of its inputs and settings, so a
# stage reruns on an edit and not on a touch. Each make writes its own
# scratch copy, since CI runs two on the placed top at once.
define top_summary
	@mkdir -p $(@D)
	@$(foreach file,$(2),test -f $(file) || { echo "$@: $(file) is missing"; exit 1; };) true
	@new=$@.new.$$$$; { echo '$(1)'; sha256sum $(2); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(TOP_FLOW)/netlist.sum: FORCE
	@test -n '$(TOP_VERILOG_FILES)' || { echo '$@: no sources for bje_top'; exit 1; }
	$(call top_summary,$(TOP_DONT_USE) $(TOP_VERILOG_FILES),$(TOP_NETLIST_INPUTS))

$(TOP_FLOW)/floorplan.sum: FORCE
	@test -n '$(TOP_VERILOG_FILES)' || { echo '$@: no sources for bje_top'; exit 1; }
	$(call top_summary,$(TOP_DONT_USE) $(TOP_VERILOG_FILES) $(TOP_NETLIST_LANE_LEF),$(TOP_FLOORPLAN_INPUTS))

$(TOP_FLOW)/place.sum: FORCE
	@test -n '$(TOP_LANE_LEF)' || { echo '$@: no lane LEF'; exit 1; }
	@test -n '$(TOP_LANE_LIB_FAST)' || { echo '$@: no fast lane Liberty'; exit 1; }
	$(call top_summary,$(TOP_LANE_LEF),$(TOP_PLACE_INPUTS))

$(TOP_FLOW)/cts.sum: FORCE | lane-abstract $(TOP_FLOW)/place.done
	$(call top_summary,cts,$(TOP_CTS_INPUTS))

$(TOP_FLOW)/route.sum: FORCE | $(TOP_FLOW)/cts.done
	$(call top_summary,route,$(TOP_ROUTE_INPUTS))

$(TOP_FLOW)/eco.sum: FORCE | $(TOP_FLOW)/route.done
	$(call top_summary,eco,$(TOP_ECO_INPUTS))

$(TOP_FLOW)/final.sum: FORCE | lane-gds $(TOP_FLOW)/eco.done
	$(call top_summary,final,$(TOP_FINAL_INPUTS))

$(TOP_FLOW)/check.sum: FORCE
	$(call top_summary,check,$(TOP_CHECK_INPUTS))

$(TOP_FLOW)/netlist.done: $(TOP_FLOW)/netlist.sum
	$(TOP_NETLIST_ORFS) clean_synth
	$(TOP_NETLIST_ORFS) do-yosys-canonicalize do-yosys
	touch $@

# the netlist again if its own inputs changed, then the database, the
# floorplan and the pin placement on the lane's floorplan views
$(TOP_FLOW)/floorplan.done: $(TOP_FLOW)/floorplan.sum
	$(MAKE) --no-print-directory $(TOP_FLOW)/netlist.done
	$(TOP_NETLIST_ORFS) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop
	touch $@

# global placement on the placed lane's views, which ends in the gate; the
# floorplan holds only if the two views share their LEF
$(TOP_FLOW)/global.done: $(TOP_FLOW)/place.sum $(TOP_FLOW)/floorplan.done
	@cmp -s $(TOP_LANE_LEF) $(TOP_NETLIST_LANE_LEF) || \
	  { echo "$@: the lane's LEF $(TOP_LANE_LEF) differs from $(TOP_NETLIST_LANE_LEF), on which the top's floorplan was built"; exit 1; }
	$(TOP_ORFS) do-3_3_place_gp
	touch $@

$(TOP_FLOW)/place.done: $(TOP_FLOW)/global.done
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# clock tree, with timing repaired in the hook against the tree's arrivals
$(TOP_FLOW)/cts.done: $(TOP_FLOW)/cts.sum $(TOP_FLOW)/place.done
	$(TOP_LATE_ORFS) do-cts
	touch $@

# global route alone, where routing ideas are judged
top-grt: $(TOP_FLOW)/cts.done
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/routing.mk do-5_1_grt

$(TOP_FLOW)/route.done: $(TOP_FLOW)/route.sum $(TOP_FLOW)/cts.done
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/routing.mk do-route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_routed.odb
	touch $@

# timing repair on the routed database, then the fill cells again
$(TOP_FLOW)/eco.done: $(TOP_FLOW)/eco.sum $(TOP_FLOW)/route.done
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/eco.mk run RUN_SCRIPT=flow/top/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_2_eco_before ECO_ODB=5_2_route_routed.odb ECO_LABEL=before
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/eco.mk run RUN_SCRIPT=flow/top/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/eco.mk run RUN_SCRIPT=flow/top/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_vt_apply
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/eco.mk run RUN_SCRIPT=flow/top/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_2_eco_vt ECO_ODB=5_2_route.odb ECO_LABEL=vt
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/eco.mk run RUN_SCRIPT=flow/top/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_round2 ECO_ROUND=2
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/eco.mk run RUN_SCRIPT=flow/top/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_2_eco_after ECO_ODB=5_2_route.odb ECO_LABEL=after
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/eco.mk do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final database, netlist, SPEF and the GDS with the lanes merged in
$(TOP_FLOW)/final.done: $(TOP_FLOW)/final.sum $(TOP_FLOW)/eco.done
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/final.mk do-finish
	$(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/final.mk do-gds
	klayout -zz -rd merged=$(TOP_RESULTS)/6_final.gds -rd block=$(LANE_GDS) -r flow/scripts/gds_merge_check.py
	touch $@

# The merge check must reject a lane layout whose via cells have the names
# that the top's own via cells have.
top-merge-cases: $(TOP_FLOW)/final.done
	mkdir -p $(TOP_FLOW)/cases
	klayout -zz -rd in_file=$(LANE_GDS) -rd out_file=$(TOP_FLOW)/cases/lane_vias_unprefixed.gds \
		-r tests/cases/lane_vias_unprefixed.py
	! klayout -zz -rd merged=$(TOP_RESULTS)/6_final.gds -rd block=$(TOP_FLOW)/cases/lane_vias_unprefixed.gds \
		-r flow/scripts/gds_merge_check.py

# The checks only read a database, and their findings do not depend on the
# thread count, so they may run on fewer threads.
TOP_CHECK_CORES ?= $(TOP_CORES)

$(TOP_FLOW)/check.done: $(TOP_FLOW)/check.sum $(TOP_FLOW)/place.done
	$(TOP_ORFS) NUM_CORES=$(TOP_CHECK_CORES) run RUN_SCRIPT=scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan \
		CHECK_ODB=$(TOP_PLACED_ODB)
	touch $@

# the bumps as sign-off power sources, for the [power] table of signoff/bje_top.toml
top-bumps: $(TOP_FLOW)/place.done
	BUMPS_ODB=$(TOP_PLACED_ODB) BUMPS_OUTPUT=$(TOP_FLOW)/power_sources.toml \
		openroad -exit -no_init -no_splash flow/top/bumps.tcl

FORCE:

# the gate again on a placed database, for another SDC or a damaged copy
TOP_GATE_ODB ?= $(TOP_RESULTS)/3_3_place_gp.odb
TOP_GATE_SDC ?= flow/sdc/bje_top.sdc
TOP_GATE_LOG ?= gate_again

top-gate-again:
	$(TOP_ORFS) NUM_CORES=$(TOP_CHECK_CORES) run RUN_SCRIPT=flow/top/gate.tcl RUN_LOG_NAME_STEM=$(TOP_GATE_LOG) \
		GATE_ODB=$(TOP_GATE_ODB) TOP_SDC=$(TOP_GATE_SDC)

# the floorplan check again, on any database
TOP_CHECK_ODB ?= $(TOP_PLACED_ODB)
TOP_CHECK_LOG ?= check_again

top-check-again:
	$(TOP_ORFS) NUM_CORES=$(TOP_CHECK_CORES) run RUN_SCRIPT=scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=$(TOP_CHECK_LOG) \
		CHECK_ODB=$(TOP_CHECK_ODB)

# damaged copies of the placed top from tests/cases
top-case-%: $(TOP_FLOW)/place.done
	CASE_ODB=$(TOP_PLACED_ODB) CASE_OUTPUT=$(TOP_FLOW)/cases/$*.odb \
		openroad -exit -no_init -no_splash tests/cases/top_$*.tcl

# the threshold-swap ECO must reject swap lists that would move a wire or name
# a cell or master wrongly
TOP_ECO_CASES := outline from missing pins
top-eco-cases: $(TOP_FLOW)/route.done
	rm -rf $(TOP_FLOW)/cases/eco_vt
	CASE_ODB=$(TOP_RESULTS)/5_2_route_routed.odb CASE_DIR=$(TOP_FLOW)/cases/eco_vt \
		openroad -exit -no_init -no_splash tests/cases/top_eco_vt_swaps.tcl
	for case in $(TOP_ECO_CASES); do \
	  if ECO_REPAIR=vt RESULTS_DIR=$(TOP_FLOW)/cases/eco_vt/$$case \
	      openroad -exit -no_init -no_splash -threads 1 flow/top/eco_vt_apply.tcl \
	      > $(TOP_FLOW)/cases/eco_vt/$$case.log 2>&1; then \
	    echo "eco vt case $$case: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -h "ERROR FLW" $(TOP_FLOW)/cases/eco_vt/$$case.log || { echo "eco vt case $$case: failed without the check's error"; exit 1; }; \
	  test ! -e $(TOP_FLOW)/cases/eco_vt/$$case/5_2_route.odb; \
	done
	if CASE_ODB=$(TOP_RESULTS)/5_2_route_routed.odb openroad -exit -no_init -no_splash -threads 1 \
	    tests/cases/top_eco_vt_wire_lost.tcl > $(TOP_FLOW)/cases/eco_vt/wire_lost.log 2>&1; then \
	  echo "eco vt case wire_lost: accepted, but it must fail"; exit 1; \
	fi
	grep -h "ERROR FLW-0598" $(TOP_FLOW)/cases/eco_vt/wire_lost.log
	for case in layout empty; do \
	  if CASE=$$case CASE_DIR=$(TOP_FLOW)/cases/eco_vt openroad -exit -no_init -no_splash -threads 1 \
	      tests/cases/top_eco_vt_slew_report.tcl > $(TOP_FLOW)/cases/eco_vt/slew_$$case.log 2>&1; then \
	    echo "eco vt case slew_$$case: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -h "ERROR FLW-060[34]" $(TOP_FLOW)/cases/eco_vt/slew_$$case.log || exit 1; \
	done
	for case in layout none; do \
	  if CASE=$$case CASE_DIR=$(TOP_FLOW)/cases/eco_vt openroad -exit -no_init -no_splash -threads 1 \
	      tests/cases/top_eco_vt_inputs.tcl > $(TOP_FLOW)/cases/eco_vt/inputs_$$case.log 2>&1; then \
	    echo "eco vt case inputs_$$case: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -h "ERROR FLW-060[56]" $(TOP_FLOW)/cases/eco_vt/inputs_$$case.log || exit 1; \
	done
	$(MAKE) --no-print-directory top-eco-case-hold

# the hold floor after the swaps must fail on a 'before' figure of +1,000 ps
TOP_ECO_HOLD_CASE := $(TOP_FLOW)/cases/eco_vt/hold
top-eco-case-hold: $(TOP_FLOW)/eco.done
	rm -rf $(TOP_ECO_HOLD_CASE)
	mkdir -p $(TOP_ECO_HOLD_CASE)/results/asap7/bje_top/base $(TOP_ECO_HOLD_CASE)/logs/asap7/bje_top/base \
		$(TOP_ECO_HOLD_CASE)/reports/asap7/bje_top/base
	ln -s $(abspath $(TOP_RESULTS))/5_1_grt.sdc $(abspath $(TOP_RESULTS))/5_2_route.odb \
		$(TOP_ECO_HOLD_CASE)/results/asap7/bje_top/base/
	grep -v '^#' tests/cases/top_eco_vt_hold_floor.txt > $(TOP_ECO_HOLD_CASE)/results/asap7/bje_top/base/5_2_eco_vt_before.txt
	if $(TOP_LATE_ORFS) DESIGN_CONFIG=flow/top/eco.mk WORK_HOME=$(TOP_ECO_HOLD_CASE) run RUN_SCRIPT=flow/top/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=5_2_eco_after ECO_ODB=5_2_route.odb ECO_LABEL=after ECO_REPAIR=vt > $(TOP_ECO_HOLD_CASE).log 2>&1; then \
	  echo "eco vt case hold: accepted, but it must fail"; exit 1; \
	fi
	grep -h "ERROR FLW-0601" $(TOP_ECO_HOLD_CASE).log

# the gate and the floorplan check must reject the damaged inputs, side by
# side, one thread each
TOP_GATE_CASES := unmatched_port
TOP_CHECK_CASES := floorplan_damaged storage_astray band_astray
TOP_REJECTS := $(addprefix top-reject-gate_,$(TOP_GATE_CASES)) $(addprefix top-reject-check_,$(TOP_CHECK_CASES))
TOP_CASE_JOBS ?= 4
.PHONY: $(TOP_REJECTS)

top-check-cases: $(TOP_FLOW)/place.done
	$(MAKE) --no-print-directory -j $(TOP_CASE_JOBS) --output-sync=target $(TOP_REJECTS)

$(addprefix top-reject-gate_,$(TOP_GATE_CASES)): top-reject-gate_%: $(TOP_FLOW)/place.done
	$(call rejects,top-gate-again TOP_GATE_SDC=tests/cases/top_$*.sdc TOP_GATE_LOG=gate_$* TOP_CHECK_CORES=1,\
	  $(TOP_FLOW)/cases/gate_$*.log,tests/cases/findings/top_gate_$*.txt)

$(addprefix top-reject-check_,$(TOP_CHECK_CASES)): top-reject-check_%: top-case-%
	$(call rejects,top-check-again TOP_CHECK_ODB=$(TOP_FLOW)/cases/$*.odb TOP_CHECK_LOG=check_$* TOP_CHECK_CORES=1,\
	  $(TOP_FLOW)/cases/check_$*.log,tests/cases/findings/top_check_$*.txt)
