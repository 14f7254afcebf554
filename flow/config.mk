# ============================================================================
# config.mk : ORFS settings for hinge_slice on ASAP7
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = hinge_slice
export DESIGN_NICKNAME = hinge_slice
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The behavioural SRAM models under rtl/macros/ serve simulation only, since
# synthesis takes the macros as black boxes from their Liberty views.
DESIGN_JSON := $(wildcard $(PROJECT_DIR)/design.json)
FLOW_RTL ?= $(if $(DESIGN_JSON),$(shell jq -r '.files[]' $(DESIGN_JSON) | grep -v '^rtl/macros/'))
FLOW_INC ?= $(if $(DESIGN_JSON),$(shell jq -r '.inc[]?' $(DESIGN_JSON)))

export VERILOG_FILES        = $(foreach file,$(FLOW_RTL),$(abspath $(PROJECT_DIR)/$(file)))
export VERILOG_INCLUDE_DIRS = $(foreach dir,$(FLOW_INC),$(abspath $(PROJECT_DIR)/$(dir)))
export SDC_FILE             = $(PROJECT_DIR)/constraints/hinge_slice_func.sdc

ifneq ($(TAPS),)
export VERILOG_TOP_PARAMS = TAPS $(TAPS)
export FLOW_VARIANT       = taps$(TAPS)
endif

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The first Vt named gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNER       = WC
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The fakeregfile has no layout, so the GDS merge must accept it empty
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

export POST_SYNTH_TCL         = $(FLOW_DIR)/synth_order.tcl

# The stock adder map (FAx1, HAxp5) gives adders too slow for this clock
export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT      = 2
export FLOORPLAN_MARGIN      = 1.08

# Outline fixed at RTL freeze, as the three settings above gave it from the
# frozen netlist (53.8% of the core)
export DIE_AREA  = 0 0 217.620 109.890
export CORE_AREA = 1.080 1.080 216.540 108.810

# Keep-out around every macro, in which no row is made
export FLOORPLAN_HALO    = 2
export MACRO_ROWS_HALO_X = $(FLOORPLAN_HALO)
export MACRO_ROWS_HALO_Y = $(FLOORPLAN_HALO)
export MACRO_PLACE_HALO  = $(FLOORPLAN_HALO) $(FLOORPLAN_HALO)

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/power_grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/lane_placement.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/scan_enable.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/scan_enable.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT BUFx12 throughout (the first Vt named above gives the clock buffers).
# Levels are kept alike under every clock gate, and the branches are
# balanced by delay after the tree (clock.tcl).
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L

export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl

# CLOCK_TREE = structured (release 1.2, the default): clk's tree is built by
# clock_tree.tcl before the tree builder, which then builds ring_clk's alone.
# CLOCK_TREE = builder: the tree builder builds both trees, and clock.tcl
# balances clk's branches with delay buffers (release 1.1).
export CLOCK_TREE ?= structured
ifeq ($(CLOCK_TREE),structured)
export CTS_ARGS += -clk_nets ring_clk -dont_use_dummy_load
export CLOCK_LEAF_SINKS  ?= 24
export CLOCK_LEAF_SPAN   ?= 30
export CLOCK_GATE_FANOUT ?= 8
export CLOCK_DIST_FANOUT ?= 8
# Level 2 buffers drive fewer, so that the heaviest one is not the latest
export CLOCK_DIST2_FANOUT ?= 6
export CLOCK_GROUP_SPAN  ?= 50
export CLOCK_TRUNK_STEP  ?= 60
export CLOCK_LEAF_CELL   ?= BUFx12_ASAP7_75t_SL
export CLOCK_SRAM_CELL   ?= BUFx24_ASAP7_75t_SL
export CLOCK_TREE_CELL   ?= BUFx12_ASAP7_75t_SL
export CLOCK_ROOT_CELL   ?= BUFx16f_ASAP7_75t_SL
# Gates that drive one or two cells, and gates that drive more
export CLOCK_GATE_CELLS  ?= ICGx5p33DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
# Tree cells are resized after the tree for equal arrival (clock.tcl). A
# size is not taken whose output slew at the slow corner, on the placement
# estimate, exceeds CLOCK_BALANCE_SLEW, or CLOCK_BALANCE_SINK_SLEW at clock
# pins, which read up to 11 ps more once routed. A cell whose pins' mean
# arrival is within CLOCK_BALANCE_TOLERANCE of all pins' mean stays. In ps.
export CLOCK_BALANCE_SLEW      ?= 50
export CLOCK_BALANCE_SINK_SLEW ?= 40
export CLOCK_BALANCE_TOLERANCE ?= 2
# The structured tree leaves registers up to 30 ps early against the mean
# arrival that the port budgets count from, so the repairs after the tree
# and at global route keep 30 ps of setup (22 ps at global route without)
export SETUP_SLACK_MARGIN ?= 30
endif

# Port budgets follow the built tree, so the constraints are read again after
# it and timing is repaired there instead of inside the CTS step.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_SDC_FILE         = $(SDC_FILE)
export POST_CTS_TCL           = $(FLOW_DIR)/clock.tcl
# Each scan hop is a bare QN-to-SI connection with about 15 ps of hold slack
# at the fast corner before any skew. A larger margin sends every one of the
# 7,700 hops to hold repair, which then stops at its buffer limit (RSZ-0060).
export HOLD_SLACK_MARGIN      = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# The ASAP7 technology LEF has no antenna rules, so antenna repair finds
# nothing, and its full check took several minutes at global route.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
