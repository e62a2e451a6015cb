# -----------------------------------------------------------------------------
# config.mk : layout settings for balkhash_fle in ASAP7
# -----------------------------------------------------------------------------
FLE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export PLATFORM        = asap7
export DESIGN_NAME     = balkhash_fle
export DESIGN_NICKNAME = balkhash_fle

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------
# The netlist comes from synthesis (SYNTH_NETLIST_FILES, set by the make
# include), and the layout reads the constraints with scan control free.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(FLE_ROOT)/flow/constraints/flow.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeregfile_64x64
MACRO_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The macros have no layout of their own in the kit
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
export NUM_CORES ?= 8
export OR_SEED    = 7

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline 1.2:1 from its width, recomputed from the frozen netlist
export DIE_WIDTH ?= 302
DIE_HEIGHT       := $(shell echo "$(DIE_WIDTH) / 1.2" | bc)
CORE_MARGIN       = 2.16

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
                   $(shell echo "$(DIE_WIDTH) - $(CORE_MARGIN)" | bc) \
                   $(shell echo "$(DIE_HEIGHT) - $(CORE_MARGIN)" | bc)

# Macros and the keep-out go in right after the rows, and pins once the macros
# stand, so that the pin placer sees them
export FOOTPRINT_TCL      = $(FLE_ROOT)/flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLE_ROOT)/flow/scripts/pins.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Scan replacement, taps and power grid
# -----------------------------------------------------------------------------
export PRE_MACRO_PLACE_TCL = $(FLE_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(FLE_ROOT)/flow/scripts/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLE_ROOT)/flow/scripts/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The macros' clock pins leave the clock nets before the tree is built and
# join its leaves after it. Timing repair then runs in the hook, once the
# constraints are read again with port budgets behind the tree.
export PRE_CTS_TCL            = $(FLE_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLE_ROOT)/flow/scripts/cts_post.tcl
export FLE_SDC_FILE           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# Skew is bounded, so that the port registers stay near the mean arrival
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40

# Hold is repaired 15 ps past the 8 ps uncertainty for extraction to come;
# 10 ps left 1.8 ps at the fast corner after extraction
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Timing is repaired once more on the extracted full route, and the touched
# nets are routed again
export POST_DETAIL_ROUTE_TCL = $(FLE_ROOT)/tools/route_repair.tcl

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(FLE_ROOT)/flow/scripts/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLE_ROOT)/flow/scripts/final_post.tcl
