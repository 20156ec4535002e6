VIEWS := build/views
VIEWS_LANE := $(VIEWS)/bje_lane
VIEWS_TOP := $(VIEWS)/bje_top
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_CORNERS := ss tt ff
VIEWS_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
VIEWS_LANE_GDS ?= $(LANE_GDS)
VIEWS_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
VIEWS_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds

VIEWS_OPENROAD = openroad -no_init -no_splash -threads 3 -exit
VIEWS_STA = sta -no_init -no_splash -threads 3 -exit

# the kit's cells and the SRAM macros at a corner, and the cells alone
views_libs = $(call measure_libs,$(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typ,fast)))
views_cell_libs = $(foreach library,$(call views_libs,$(1)),$(if $(findstring /fake,$(library)),,$(library)))

# $(1) log, $(2) outputs, $(3) tool and script; the outputs go on a failure
define views_run
	@mkdir -p $(VIEWS_LOGS) $(@D)
	@rm -f $(2)
	set -o pipefail; $(3) 2>&1 | (grep -v -e STA-1212 -e 'Warning 1212:' || true) | tee $(VIEWS_LOGS)/$(1).log \
	  || { rm -f $(2); echo "views: $(1) failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }
endef

VIEWS_LANE_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE)/bje_lane_$(corner).spef)
VIEWS_TOP_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/bje_top_$(corner).spef)
VIEWS_LANE_FILES := $(VIEWS_LANE)/bje_lane.gds $(VIEWS_LANE)/bje_lane.lef $(VIEWS_LANE)/bje_lane.v $(VIEWS_LANE_SPEF) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE)/bje_lane_$(corner).lib)
VIEWS_TOP_FILES := $(VIEWS_TOP)/bje_top.gds $(VIEWS_TOP)/bje_top.lef $(VIEWS_TOP)/bje_top.v $(VIEWS_TOP)/bje_top_blocks.v \
  $(VIEWS_TOP_SPEF) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/bje_top_$(corner).lib) \
  $(VIEWS_TOP)/bje_top_func.sdc $(VIEWS_TOP)/bje_top_shift.sdc

.PHONY: views timing timing-level

views: $(VIEWS)/MANIFEST $(VIEWS)/timing_summary.txt

# parasitics, netlist and abstract of each level
$(VIEWS_LANE_SPEF) $(VIEWS_LANE)/bje_lane.v $(VIEWS_LANE)/bje_lane.lef &: $(VIEWS_LANE_ODB) scripts/views/extract.tcl
	$(call views_run,extract_bje_lane,$(VIEWS_LANE_SPEF) $(VIEWS_LANE)/bje_lane.v $(VIEWS_LANE)/bje_lane.lef,\
	  VIEWS_ODB=$< VIEWS_SPEF='$(VIEWS_LANE_SPEF)' VIEWS_NETLIST=$(VIEWS_LANE)/bje_lane.v VIEWS_LEF=$(VIEWS_LANE)/bje_lane.lef \
	  $(VIEWS_OPENROAD) scripts/views/extract.tcl)

$(VIEWS_TOP_SPEF) $(VIEWS_TOP)/bje_top_blocks.v $(VIEWS_TOP)/bje_top.lef &: $(VIEWS_TOP_ODB) scripts/views/extract.tcl
	$(call views_run,extract_bje_top,$(VIEWS_TOP_SPEF) $(VIEWS_TOP)/bje_top_blocks.v $(VIEWS_TOP)/bje_top.lef,\
	  VIEWS_ODB=$< VIEWS_SPEF='$(VIEWS_TOP_SPEF)' VIEWS_NETLIST=$(VIEWS_TOP)/bje_top_blocks.v VIEWS_LEF=$(VIEWS_TOP)/bje_top.lef \
	  $(VIEWS_OPENROAD) scripts/views/extract.tcl)

# the top with the lane module below it
$(VIEWS_TOP)/bje_top.v: $(VIEWS_TOP)/bje_top_blocks.v $(VIEWS_LANE)/bje_lane.v
	cat $^ > $@.part
	test "$$(grep -c '^module ' $@.part)" = 2 && grep -q '^module bje_lane ' $@.part
	mv $@.part $@

# timing views, one corner a session
$(VIEWS_LANE)/bje_lane_%.lib: $(VIEWS_LANE_ODB) $(VIEWS_LANE)/bje_lane_%.spef flow/sdc/bje_lane.sdc scripts/views/timing_model.tcl
	$(call views_run,liberty_bje_lane_$*,$@,MEASURE_LIBS='$(call views_libs,$*)' VIEWS_ODB=$< VIEWS_SPEF=$(word 2,$^) \
	  VIEWS_SDC=flow/sdc/bje_lane.sdc VIEWS_LIBERTY=$@ $(VIEWS_OPENROAD) scripts/views/timing_model.tcl)

$(VIEWS_TOP)/bje_top_%.lib: $(VIEWS_TOP_ODB) $(VIEWS_TOP)/bje_top_%.spef $(VIEWS_LANE)/bje_lane_%.lib flow/sdc/bje_top.sdc \
  scripts/views/timing_model.tcl
	$(call views_run,liberty_bje_top_$*,$@,MEASURE_LIBS='$(call views_cell_libs,$*) $(word 3,$^)' VIEWS_ODB=$< \
	  VIEWS_SPEF=$(word 2,$^) VIEWS_SDC=flow/sdc/bje_top.sdc VIEWS_LIBERTY=$@ $(VIEWS_OPENROAD) scripts/views/timing_model.tcl)

# constraints of each sign-off mode, with the port budgets resolved on the layout
$(VIEWS_TOP)/bje_top_%.sdc: $(VIEWS_TOP_ODB) $(VIEWS_TOP)/bje_top_ss.spef $(VIEWS_TOP)/bje_top_ff.spef \
  $(VIEWS_LANE)/bje_lane_ss.lib $(VIEWS_LANE)/bje_lane_ff.lib flow/sdc/bje_top_%.sdc flow/sdc/bje_top.sdc scripts/views/handoff_sdc.tcl
	$(call views_run,sdc_bje_top_$*,$@,VIEWS_LIBS_SS='$(call views_cell_libs,ss) $(VIEWS_LANE)/bje_lane_ss.lib' \
	  VIEWS_LIBS_FF='$(call views_cell_libs,ff) $(VIEWS_LANE)/bje_lane_ff.lib' VIEWS_ODB=$< \
	  VIEWS_SPEF_SS=$(VIEWS_TOP)/bje_top_ss.spef VIEWS_SPEF_FF=$(VIEWS_TOP)/bje_top_ff.spef \
	  VIEWS_MODE_SDC=flow/sdc/bje_top_$*.sdc VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views/handoff_sdc.tcl)

# The top's GDS from the flow already holds the lanes; the script merges
# the lane's GDS only where it finds them missing or empty.
$(VIEWS_LANE)/bje_lane.gds: $(VIEWS_LANE_GDS) scripts/views/gds.py
	@test -n "$(PYTHON_EXE)" || { echo "views: PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(call views_run,gds_bje_lane,$@,$(PYTHON_EXE) scripts/views/gds.py $< $@ bje_lane)

$(VIEWS_TOP)/bje_top.gds: $(VIEWS_TOP_GDS) $(VIEWS_LANE_GDS) scripts/views/gds.py
	@test -n "$(PYTHON_EXE)" || { echo "views: PYTHON_EXE names no Python with KLayout"; exit 1; }
	$(call views_run,gds_bje_top,$@,$(PYTHON_EXE) scripts/views/gds.py $< $@ bje_top bje_lane=$(VIEWS_LANE_GDS))

$(VIEWS)/MANIFEST: scripts/views/manifest.txt $(VIEWS_LANE_FILES) $(VIEWS_TOP_FILES)
	{ sed -e 's|LANE_ODB|$(VIEWS_LANE_ODB)|; s|LANE_GDS|$(VIEWS_LANE_GDS)|; s|TOP_ODB|$(VIEWS_TOP_ODB)|; s|TOP_GDS|$(VIEWS_TOP_GDS)|' $<; \
	  echo; cd $(VIEWS) && sha256sum $(patsubst $(VIEWS)/%,%,$(wordlist 2,$(words $^),$^)); } > $@.part
	mv $@.part $@

$(VIEWS)/timing_summary.txt: $(VIEWS_TOP)/bje_top.v $(VIEWS_TOP)/bje_top_func.sdc $(VIEWS_TOP)/bje_top_ss.spef $(VIEWS_TOP)/bje_top_ff.spef \
  $(VIEWS_LANE)/bje_lane_ss.spef $(VIEWS_LANE)/bje_lane_ff.spef scripts/views/handoff_timing.tcl
	$(call views_run,handoff_timing,$@,VIEWS_LIBS_SS='$(call views_libs,ss)' VIEWS_LIBS_FF='$(call views_libs,ff)' \
	  VIEWS_NETLIST=$(VIEWS_TOP)/bje_top.v VIEWS_SDC=$(VIEWS_TOP)/bje_top_func.sdc \
	  VIEWS_TOP_SPEF_SS=$(VIEWS_TOP)/bje_top_ss.spef VIEWS_TOP_SPEF_FF=$(VIEWS_TOP)/bje_top_ff.spef \
	  VIEWS_LANE_SPEF_SS=$(VIEWS_LANE)/bje_lane_ss.spef VIEWS_LANE_SPEF_FF=$(VIEWS_LANE)/bje_lane_ff.spef \
	  VIEWS_OUTPUT=$@ $(VIEWS_STA) scripts/views/handoff_timing.tcl)
	cat $@

# setup and hold at ss and ff in both modes: the lane alone, the top with
# the lanes as Liberty blocks, and flat across the hierarchy
TIMING := build/timing
TIMING_LEVELS := lane top flat
TIMING_MODES := func shift
TIMING_CORNERS := ss ff
TIMING_LANE_NETLIST ?= $(VIEWS_LANE)/bje_lane.v
TIMING_TOP_NETLIST ?= $(VIEWS_TOP)/bje_top_blocks.v
TIMING_LANE_SPEF ?= $(VIEWS_LANE)/bje_lane_$(CORNER).spef
TIMING_TOP_SPEF ?= $(VIEWS_TOP)/bje_top_$(CORNER).spef
TIMING_LANE_LIB ?= $(VIEWS_LANE)/bje_lane_$(CORNER).lib
TIMING_OUTPUT = $(TIMING)/$(LEVEL)/$(MODE)_$(CORNER)

timing: $(VIEWS_LANE)/bje_lane.v $(VIEWS_TOP)/bje_top_blocks.v $(foreach corner,$(TIMING_CORNERS),\
  $(VIEWS_LANE)/bje_lane_$(corner).spef $(VIEWS_TOP)/bje_top_$(corner).spef $(VIEWS_LANE)/bje_lane_$(corner).lib)
	@rm -f $(TIMING)/summary.txt
	@failed=""; \
	for level in $(TIMING_LEVELS); do for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  $(MAKE) --no-print-directory timing-level LEVEL=$$level MODE=$$mode CORNER=$$corner || failed="$$failed $$level/$$mode/$$corner"; \
	done; done; done; \
	if [ -n "$$failed" ]; then echo "timing: failed:$$failed"; exit 1; fi
	{ echo "worst slack in ps, failing/timed endpoints and their total slack in ps, written by make timing (flow/checks_views.mk)"; \
	  printf '%-5s %-6s %-6s %9s %13s %10s %9s %13s %10s\n' level mode corner setup endpoints total hold endpoints total; \
	  for level in $(TIMING_LEVELS); do for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    cat $(TIMING)/$$level/$${mode}_$$corner/summary.txt; \
	  done; done; done; } > $(TIMING)/summary.txt
	cat $(TIMING)/summary.txt

timing-level:
	@mkdir -p $(TIMING)/logs
	set -o pipefail; rm -rf $(TIMING_OUTPUT); \
	TIMING_LEVEL=$(LEVEL) MEASURE_MODE=$(MODE) MEASURE_CORNER=$(CORNER) TIMING_OUTPUT=$(TIMING_OUTPUT) \
	$(if $(filter lane,$(LEVEL)),MEASURE_LIBS='$(call views_libs,$(CORNER))' \
	  TIMING_NETLIST=$(TIMING_LANE_NETLIST) TIMING_SPEF=$(TIMING_LANE_SPEF)) \
	$(if $(filter top,$(LEVEL)),MEASURE_LIBS='$(call views_cell_libs,$(CORNER)) $(TIMING_LANE_LIB)' \
	  TIMING_NETLIST=$(TIMING_TOP_NETLIST) TIMING_SPEF=$(TIMING_TOP_SPEF)) \
	$(if $(filter flat,$(LEVEL)),MEASURE_LIBS='$(call views_libs,$(CORNER))' MEASURE_IDEAL_CLOCKS=0 \
	  FLAT_LANE_NETLIST=$(TIMING_LANE_NETLIST) FLAT_TOP_NETLIST=$(TIMING_TOP_NETLIST) \
	  FLAT_LANE_SPEF=$(TIMING_LANE_SPEF) FLAT_TOP_SPEF=$(TIMING_TOP_SPEF)) \
	$(VIEWS_STA) scripts/views/level_timing.tcl 2>&1 | (grep -v -e STA-1212 -e 'Warning 1212:' || true) \
	  | tee $(TIMING)/logs/$(LEVEL)_$(MODE)_$(CORNER).log
