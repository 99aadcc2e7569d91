# -----------------------------------------------------------------------------
# config.mk  Lane partition settings
# -----------------------------------------------------------------------------

export DESIGN_NAME       = kvq_lane
MACROS                   = fakeram_256x64 fakeregfile_64x64

include $(dir $(DESIGN_CONFIG))../common.mk

# =============================================================================
# Synthesis
# =============================================================================
# Registers keep their RTL names, so the RTL comparison can pair them. Without
# -nordff the address registers of the BF16 quotient tables are moved behind
# the table ROMs as unnamed flip-flops.
export SYNTH_ARGS             = -noabc -nordff
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/kvq_lane/synth_arrays.tcl

# =============================================================================
# Floorplan
# =============================================================================
export UTILIZATION_TARGET = $(LANE_UTILIZATION)

# The lane shape follows from the die aspect ratio and the packer's area.
export PACKER_SYNTH_ODB   = $(BUILD_DIR)/kvq_packer/results/asap7/kvq_packer/base/1_synth.odb
export GDS_ALLOW_EMPTY    = fake.*

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY      = 0.62
export IO_PLACER_H        = M4
export IO_PLACER_V        = M3 M5

# =============================================================================
# Routing
# =============================================================================
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/kvq_lane/route_capacity.tcl
