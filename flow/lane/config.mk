LANE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW := $(LANE_PROJECT)/flow/lane
LANE_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = bje_lane
export DESIGN_NICKNAME = bje_lane
export PLATFORM = asap7

export VERILOG_FILES ?= $(addprefix $(LANE_PROJECT)/,$(shell tclsh $(LANE_FLOW)/rtl_files.tcl bje_lane $(LANE_PROJECT)/rtl))
export SDC_FILE = $(LANE_PROJECT)/flow/sdc/bje_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(LANE_PLATFORM)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(LANE_PLATFORM)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# corners for placement and later repair
# The fakeram views are typical only, so the same file serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline is frozen with the RTL. Its width was sized for 54% utilization
# on the first syntheses, and a later RTL change raises the utilization
# inside it rather than moving every lane origin of the top.
export LANE_DIE_WIDTH = 62.208
export LANE_PORT_STRIP = 12
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk 0 ring_clk 1

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_global_place.tcl
export LANE_SDC_MODE = flow
export GATE_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
