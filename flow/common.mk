# -----------------------------------------------------------------------------
# common.mk  ORFS settings common to every level
# -----------------------------------------------------------------------------

export PROJECT_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR          = $(PROJECT_DIR)/flow
export PLATFORM          = asap7
export BUILD_DIR        ?= $(PROJECT_DIR)/build

# =============================================================================
# Design sources
# =============================================================================
RTL_FILES               ?= $(PROJECT_DIR)/rtl/kvq_pkg.sv \
                           $(filter-out %/kvq_pkg.sv %/jamuna_kvq.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))) \
                           $(PROJECT_DIR)/rtl/jamuna_kvq.sv
export VERILOG_FILES     = $(RTL_FILES)
export SDC_FILE          = $(FLOW_DIR)/sdc/$(DESIGN_NAME).sdc

LIB_DIR_NLDM             = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LEFS  += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  += $(foreach macro,$(MACROS),$(LIB_DIR_NLDM)/$(macro).lib)

# =============================================================================
# Corners
# =============================================================================
# The SRAM views are typical only, so the same view serves both corners.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_FAST_LIBS)

# The typical corner only writes the partitions' typical views, which the
# top's sign-off reads.
export TYP_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Synthesis
# =============================================================================
export CORNER            = WC
export ASAP7_USE_VT      = LVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS        = -noabc
export ADDER_MAP_FILE    =
export ABC_AREA          = 0

# =============================================================================
# Floorplan
# =============================================================================
# Heights and widths of the top's own regions, on the 0.432 um by 2.16 um
# grid of the partition outlines
export SPINE_HEIGHT        = 34.56
export CHANNEL_WIDTH       = 11.664
export EGRESS_WIDTH        = 9.936

# Outline targets of the specification
export DIE_ASPECT          = 1.3
export LANE_UTILIZATION    = 0.55
export PACKER_UTILIZATION  = 0.52

# Partition outlines at RTL freeze, width and height in um
export KVQ_LANE_DIE_SIZE   = 139.536 129.600
export KVQ_PACKER_DIE_SIZE = 65.664 293.760

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/$(DESIGN_NAME)/pdn.tcl

# =============================================================================
# Placement
# =============================================================================
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export PLACE_PINS_ARGS               = -min_distance 1 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scripts/scan_release.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/scripts/repair_setup.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/scripts/supplies.tcl
export SCAN_CHAINS                   = 2
export SETUP_SLACK_MARGIN            = 0

# Most hold cells sit on scan hops, short QN-to-SI wires between registers of
# one tap. A 15 ps margin on top of the 10 ps uncertainty cost about one cell
# a hop and took the hold cells over 10% of the cell area.
export HOLD_SLACK_MARGIN             = 5


# =============================================================================
# Later stages
# =============================================================================
# Kept in files of their own, so that a change there reruns only the stages
# that read them.
include $(FLOW_DIR)/clock.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/eco.mk
