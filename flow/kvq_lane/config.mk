# -----------------------------------------------------------------------------
# config.mk  Lane partition settings
# -----------------------------------------------------------------------------

export DESIGN_NAME       = kvq_lane
MACROS                   = fakeram_256x64 fakeregfile_64x64

include $(dir $(DESIGN_CONFIG))../common.mk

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
