LANE_WORK := build/lane
LANE_VARIANT ?= base
LANE_CONFIG := $(abspath flow/lane/config.mk)
LANE_RTL ?= $(shell tclsh flow/lane/rtl_files.tcl bje_lane rtl)
LANE_RESULTS = $(LANE_WORK)/results/asap7/bje_lane/$(LANE_VARIANT)
LANE_REPORTS = $(LANE_WORK)/reports/asap7/bje_lane/$(LANE_VARIANT)
LANE_STAMPS = $(LANE_WORK)/stamps/$(LANE_VARIANT)
LANE_PLACED_ODB = $(LANE_RESULTS)/3_place.odb
LANE_ABSTRACT_DIR = $(LANE_WORK)/abstract$(if $(filter base,$(LANE_VARIANT)),,_$(LANE_VARIANT))
LANE_ABSTRACT_LEF = $(LANE_ABSTRACT_DIR)/bje_lane.lef
LANE_ABSTRACT_LIB_SLOW = $(LANE_ABSTRACT_DIR)/bje_lane_slow.lib
LANE_ABSTRACT_LIB_TYP = $(LANE_ABSTRACT_DIR)/bje_lane_typ.lib
LANE_ABSTRACT_LIB_FAST = $(LANE_ABSTRACT_DIR)/bje_lane_fast.lib
LANE_PLACED_ABSTRACT_DIR = $(LANE_WORK)/abstract_placed
LANE_FLOORPLAN_ABSTRACT_DIR = $(LANE_WORK)/abstract_floorplan

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin, which leaves the flops on DFFHQN.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
LANE_CORES := 4
LANE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(abspath $(LANE_WORK)) FLOW_VARIANT=$(LANE_VARIANT) \
  NUM_CORES=$(LANE_CORES) DONT_USE_CELLS='$(LANE_DONT_USE)' VERILOG_FILES='$(abspath $(LANE_RTL))'

LANE_LATE_ORFS = $(LANE_ORFS) DESIGN_CONFIG=$(abspath flow/lane/route.mk)

LANE_SYNTH_INPUTS = $(LANE_RTL) flow/lane/config.mk flow/lane/rtl_files.tcl flow/sdc/bje_lane.sdc
LANE_PLACE_INPUTS = $(LANE_STAMPS)/synth.hash flow/lane/config.mk flow/sdc/bje_lane.sdc \
  $(addprefix flow/lane/,floorplan.tcl pins.tcl macros.tcl pdn.tcl post_floorplan.tcl post_global_place.tcl rtl_files.tcl) \
  $(addprefix flow/scripts/,scan_domains.tcl scan_swap.tcl scan_stitch.tcl place_gate.tcl)
LANE_REPORT_INPUTS = $(LANE_STAMPS)/place.hash flow/scripts/report_place.tcl flow/sdc/bje_lane_func.sdc
LANE_CTS_INPUTS = $(LANE_STAMPS)/place.hash flow/lane/route.mk flow/lane/pre_cts.tcl flow/lane/post_cts.tcl \
  flow/scripts/macro_clocks.tcl
LANE_ROUTE_INPUTS = $(LANE_STAMPS)/cts.hash flow/lane/route.mk $(wildcard flow/lane/*_route.tcl)
LANE_FINAL_INPUTS = $(LANE_STAMPS)/route.hash flow/lane/route.mk
LANE_ABSTRACT_INPUTS = $(LANE_STAMPS)/final.hash
LANE_PLACED_ABSTRACT_INPUTS = $(LANE_STAMPS)/place.hash
LANE_FLOORPLAN_ABSTRACT_INPUTS = $(LANE_STAMPS)/floorplan.hash flow/lane/floorplan_views.tcl
LANE_FINAL_ODB = $(LANE_RESULTS)/6_final.odb
LANE_GDS = $(LANE_RESULTS)/bje_lane.gds
LANE_GDS_INPUTS = $(LANE_STAMPS)/final.hash flow/scripts/gds_prefix_vias.py

# A stage runs again only when the content of its inputs, or the settings
# passed to the flow, differ from its last good run. The sources are named
# relative to the checkout, so a build from another checkout of the same
# content is not laid out again.
# $(1) stage, $(2) input files, $(3) output that must exist, $(4) commands
define lane_stage
	@mkdir -p $(LANE_STAMPS)
	@hash=$$( (echo "$(LANE_VARIANT) $(LANE_DONT_USE) $(LANE_CORES) $(LANE_RTL)"; cat $(2)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(LANE_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "lane $(1): inputs unchanged"; \
	else \
	  rm -f $(LANE_STAMPS)/$(1).hash; \
	  $(4) && echo $$hash > $(LANE_STAMPS)/$(1).hash; \
	fi
endef

.PHONY: lane-synth lane-floorplan lane-gate lane-place lane-cts lane-grt lane-route lane-final lane-gds lane-abstract lane-abstract-placed lane-abstract-floorplan lane-check lane-report lane-gate-again

lane-synth:
	$(call lane_stage,synth,$(LANE_SYNTH_INPUTS),$(LANE_RESULTS)/1_synth.odb,\
	  $(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(LANE_REPORTS)/synth_stat.txt $(LANE_WORK)/synth_stat_$(LANE_VARIANT).txt && \
	  { [ -f $(LANE_WORK)/first_synth_stat_$(LANE_VARIANT).txt ] || cp $(LANE_REPORTS)/synth_stat.txt $(LANE_WORK)/first_synth_stat_$(LANE_VARIANT).txt; })

lane-floorplan: lane-synth
	$(call lane_stage,floorplan,$(LANE_PLACE_INPUTS),$(LANE_RESULTS)/2_floorplan.odb,\
	  $(LANE_ORFS) do-floorplan)

# through global placement, where the gate runs in the flow's own session
lane-gate: lane-floorplan
	$(call lane_stage,gate,$(LANE_PLACE_INPUTS),$(LANE_RESULTS)/3_3_place_gp.odb,\
	  $(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

lane-place: lane-gate
	$(call lane_stage,place,$(LANE_PLACE_INPUTS),$(LANE_PLACED_ODB),\
	  $(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# timing of the placed lane, reported beside its views
lane-report: lane-place
	$(call lane_stage,report,$(LANE_REPORT_INPUTS),$(LANE_WORK)/timing/$(LANE_VARIANT)_3_5_place_dp.txt,\
	  mkdir -p $(LANE_WORK)/timing && \
	  for stage in 3_3_place_gp 3_5_place_dp; do \
	    $(LANE_ORFS) NUM_CORES=$(LANE_CHECK_CORES) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) RUN_LOG_NAME_STEM=report_$$stage \
	      CORNERS=slow REPORT_ODB=$$stage.odb REPORT_SDC=$(abspath flow/sdc/bje_lane_func.sdc) \
	      > $(LANE_WORK)/timing/$(LANE_VARIANT)_$$stage.txt 2>&1 || exit 1; \
	  done)

# clock tree, with timing repaired in the hook against the tree's arrivals
lane-cts: lane-place lane-report
	$(call lane_stage,cts,$(LANE_CTS_INPUTS),$(LANE_RESULTS)/4_cts.odb,\
	  $(LANE_LATE_ORFS) do-cts)

# global route alone, where routing ideas are judged
lane-grt: lane-cts
	$(LANE_LATE_ORFS) do-5_1_grt

lane-route: lane-cts
	$(call lane_stage,route,$(LANE_ROUTE_INPUTS),$(LANE_RESULTS)/5_route.odb,\
	  $(LANE_LATE_ORFS) do-route)

# final database, netlist, SPEF and the GDS with the SRAMs merged in
lane-final: lane-route
	$(call lane_stage,final,$(LANE_FINAL_INPUTS),$(LANE_RESULTS)/6_final.gds,\
	  $(LANE_LATE_ORFS) do-finish && $(LANE_LATE_ORFS) do-gds)

# the lane's GDS as it is handed on and merged, its via cells named apart
# from the top's
lane-gds: lane-final
	$(call lane_stage,gds,$(LANE_GDS_INPUTS),$(LANE_GDS),\
	  klayout -zz -rd in_file=$(LANE_RESULTS)/6_final.gds -rd out_file=$(LANE_GDS) -rd prefix=bje_lane_ \
	    -r flow/scripts/gds_prefix_vias.py)

# one corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output
lane-abstract: lane-final
	$(call lane_stage,abstract,$(LANE_ABSTRACT_INPUTS),$(LANE_ABSTRACT_LEF),\
	  mkdir -p $(LANE_ABSTRACT_DIR) && \
	  for corner in slow typ fast; do \
	    $(LANE_LATE_ORFS) do-generate_abstract CORNERS=$$corner && \
	    cp $(LANE_RESULTS)/bje_lane_$$corner.lib $(LANE_ABSTRACT_DIR)/ || exit 1; \
	  done && \
	  cp $(LANE_RESULTS)/bje_lane.lef $(LANE_ABSTRACT_DIR)/)

# views of the placed lane with ideal clocks, which let the top be placed
# before the lane is routed; the top's tree needs the routed views
lane-abstract-placed: lane-place
	$(call lane_stage,abstract_placed,$(LANE_PLACED_ABSTRACT_INPUTS),$(LANE_PLACED_ABSTRACT_DIR)/bje_lane.lef,\
	  mkdir -p $(LANE_PLACED_ABSTRACT_DIR) && \
	  for corner in slow typ fast; do \
	    $(LANE_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$corner && \
	    cp $(LANE_RESULTS)/bje_lane_$$corner.lib $(LANE_PLACED_ABSTRACT_DIR)/ || exit 1; \
	  done && \
	  cp $(LANE_RESULTS)/bje_lane.lef $(LANE_PLACED_ABSTRACT_DIR)/)

# The top's synthesis reads the lane's Liberty for its pins alone, so it
# takes them from the floorplan while the lane is placed.
lane-abstract-floorplan: lane-floorplan
	$(call lane_stage,abstract_floorplan,$(LANE_FLOORPLAN_ABSTRACT_INPUTS),$(LANE_FLOORPLAN_ABSTRACT_DIR)/bje_lane.lef,\
	  mkdir -p $(LANE_FLOORPLAN_ABSTRACT_DIR) && \
	  $(LANE_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(abspath flow/lane/floorplan_views.tcl) RUN_LOG_NAME_STEM=floorplan_views \
	    CORNERS=slow VIEWS_DIR=$(abspath $(LANE_FLOORPLAN_ABSTRACT_DIR)))

# The checks and reports only read a database, and their findings do not
# depend on the thread count, so they may run on fewer threads.
LANE_CHECK_CORES ?= $(LANE_CORES)
LANE_CHECK_ODB ?= $(LANE_PLACED_ODB)
LANE_CHECK_FLOORPLAN_ODB ?= $(LANE_RESULTS)/2_1_floorplan.odb
LANE_CHECK_LOG ?= check_lane_floorplan

lane-check: lane-place
	$(LANE_ORFS) NUM_CORES=$(LANE_CHECK_CORES) run RUN_SCRIPT=$(abspath scripts/check_lane_floorplan.tcl) RUN_LOG_NAME_STEM=$(LANE_CHECK_LOG) \
	  CHECK_ODB=$(abspath $(LANE_CHECK_ODB)) CHECK_FLOORPLAN_ODB=$(abspath $(LANE_CHECK_FLOORPLAN_ODB))

# the gate again on a placed database, for a changed SDC or a damaged copy
LANE_GATE_ODB ?= $(LANE_RESULTS)/3_3_place_gp.odb
LANE_GATE_SDC ?= flow/sdc/bje_lane.sdc
LANE_GATE_LOG ?= place_gate

lane-gate-again:
	$(LANE_ORFS) NUM_CORES=$(LANE_CHECK_CORES) run RUN_SCRIPT=$(abspath flow/scripts/place_gate.tcl) RUN_LOG_NAME_STEM=$(LANE_GATE_LOG) \
	  GATE_ODB=$(abspath $(LANE_GATE_ODB)) GATE_SDC=$(abspath $(LANE_GATE_SDC))

# a damaged copy of the lane's floorplan from tests/cases
lane-case-crowded_floorplan: lane-floorplan
	CASE_ODB=$(abspath $(LANE_CHECK_FLOORPLAN_ODB)) CASE_OUTPUT=$(abspath $(LANE_WORK)/cases/crowded_floorplan.odb) \
	  openroad -exit -no_init -no_splash tests/cases/lane_crowded_floorplan.tcl

# damaged copies of the placed lane from tests/cases
lane-case-%: lane-place
	CASE_ODB=$(abspath $(LANE_PLACED_ODB)) CASE_OUTPUT=$(abspath $(LANE_WORK)/cases/$*.odb) \
	  openroad -exit -no_init -no_splash tests/cases/lane_$*.tcl
