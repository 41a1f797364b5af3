# Layout settings of ijroc for OpenROAD-flow-scripts

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SCRIPTS)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = ijroc
export DESIGN_NICKNAME = ijroc
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/ijroc.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ijroc.sdc
export IJROC_MODE = flow

# Memories
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Cells
# Pads are kept out of every repair, since an input pad would otherwise serve as a buffer.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# A square die of 2,870 um, inside the outline of 8.26 mm2 that the specification sets at
# RTL freeze. The pad ring and the core ring take 380 um on each side, which leaves a core
# of 2,110 um by 2,105 um, where the frozen design's cells and SRAMs (2.364 mm2) fill 53%.
# The core corners sit on the site and row grid (0.48 um by 3.78 um), so every track is on it.
export DIE_AREA = 0 0 2870 2870
export CORE_AREA = 380.16 381.78 2489.76 2487.24
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan and spare cells
# Flip-flops become scan flip-flops at the floorplan, ahead of the power grid. Once global
# placement has placed them, the chains are stitched by location and the spare cells go in
# beside the logic.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO = 5 5
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/placement_regions.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
# Timing-driven placement stays off, because the scan chains are stitched by location after
# global placement.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# A cell that one triplicated copy alone holds and that lies near another copy joins its
# copy's region before detailed placement, so the copies stay apart. The clock tree, global
# route and ECO stages do the same for the cells that they add.
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/copy_buffers.tcl

# Clock tree
# The Liberty fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl

# Port budgets follow the tree, so timing is repaired after the SDC is read again on it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export IJROC_SDC = $(PROJECT_DIR)/constraints/ijroc.sdc

# Repair
# Hold into the SRAMs' inputs needs a margin of 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Routing
# Filler only, since decap cells break the Metal1 spacing rule (M1.b).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
