# Ballina-MPC flow settings

export BALLINA_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BALLINA_ROOT     := $(abspath $(BALLINA_FLOW_DIR)/..)

# Design
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = ballina_chip
export DESIGN_NICKNAME = ballina

# Outline
# The core's bounding square in um. The die, pad pitch, notch and macro
# positions are derived from it in outline.tcl.
export CORE_SIZE ?= 2019

OUTLINE    := $(shell CORE_SIZE=$(CORE_SIZE) tclsh $(BALLINA_FLOW_DIR)/outline.tcl)
export DIE_AREA  = $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE)) $(word 3,$(OUTLINE)) $(word 4,$(OUTLINE))
export CORE_AREA = $(word 5,$(OUTLINE)) $(word 6,$(OUTLINE)) $(word 7,$(OUTLINE)) $(word 8,$(OUTLINE))

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(BALLINA_ROOT)/,$(shell cat $(BALLINA_ROOT)/rtl/files.f))

# Constraints
# The flow reads one file, joined from the functional mode's files by
# Makefile.inc, because ORFS reads its SDC from a copy in the results folder.
export SDC_FILE ?= $(WORK_HOME)/ballina_flow.sdc
export BALLINA_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Corners
export CORNERS = slow fast

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_MEMORY_MAX_BITS = 16384

# Keep pads out of logic
# ABC otherwise takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# Pad ring
export FOOTPRINT_TCL = $(BALLINA_FLOW_DIR)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1

# Floorplan
export MAKE_TRACKS         = $(BALLINA_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(BALLINA_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(BALLINA_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BALLINA_FLOW_DIR)/macro_placement.tcl
export TAPCELL_TCL         = $(BALLINA_FLOW_DIR)/rows.tcl
export PDN_TCL             = $(BALLINA_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL        = $(BALLINA_FLOW_DIR)/supply_pads.tcl
export MACRO_PLACE_HALO    = 10 10

# Wire estimates
# BALLINA_LAYER_RC=fitted takes layer capacitances fitted to the kit's
# extraction on this design (layer_rc.tcl), since the platform's figure for
# Metal5 is half of it and the repair after global routing then misjudges
# the long nets round the macros. Off by default: runs r08 to r11 and their
# sign-off used the platform's file.
ifeq ($(BALLINA_LAYER_RC),fitted)
export LAYER_PARASITICS_FILE = $(BALLINA_FLOW_DIR)/layer_rc.tcl
endif

# Placement
# Chains are stitched by location once cells have their global places.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(BALLINA_FLOW_DIR)/scan_chains.tcl
export PRE_GLOBAL_PLACE_TCL = $(BALLINA_FLOW_DIR)/placement.tcl
export PRE_DETAIL_PLACE_TCL = $(BALLINA_FLOW_DIR)/placement.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves too, so clusters hold
# eight sinks. The lane's clock gate and the command clock divider are moved
# up the tree afterwards, in post_cts.tcl.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8
export PRE_CTS_TCL = $(BALLINA_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BALLINA_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# The tree stage repairs setup alone; hold is repaired by the ECO stage,
# one corner at a time on the routed layout's extraction. With both
# corners loaded, r07's tree stage chased 8,097 hold endpoints at about 90
# iterations a minute, many of them misses that sign-off, one corner at a
# time, does not see (record r07).
export BALLINA_TREE_SETUP_ONLY = 1

# Routing
# The flow repairs slew, capacitance and setup after global routing
# (global_route.tcl); hold is for the tree and ECO stages. Its incremental
# reroute stopped the run in r03 (GRT-0116) on nets that crossed the model
# macros, where no vertical layer is free; the cells under the model pair
# that made them are now kept out (macro_placement.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(BALLINA_FLOW_DIR)/global_route.tcl
# Slew and capacitance are repaired with 15% to spare for the difference
# between the flow's estimates and sign-off's extraction.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Fill without decap
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
