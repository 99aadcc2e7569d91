# -----------------------------------------------------------------------------
# config.mk  Packer partition settings
# -----------------------------------------------------------------------------

export DESIGN_NAME       = kvq_packer
MACROS                   = fakeram_256x128

include $(dir $(DESIGN_CONFIG))../common.mk

# =============================================================================
# Floorplan
# =============================================================================
export UTILIZATION_TARGET = $(PACKER_UTILIZATION)

# The packer spans the die height, which the lane outline sets.
export LANE_OUTLINE       = $(BUILD_DIR)/kvq_lane/reports/asap7/kvq_lane/base/outline.tcl
export GDS_ALLOW_EMPTY    = fake.*

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY      = 0.60
export IO_PLACER_H        = M4
export IO_PLACER_V        = M3 M5

# =============================================================================
# Routing
# =============================================================================
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
