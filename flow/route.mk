# -----------------------------------------------------------------------------
# route.mk  Routing and finishing settings of every level
# -----------------------------------------------------------------------------

# =============================================================================
# Final report
# =============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report at the top.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_layer_rc.tcl

# =============================================================================
# Global route
# =============================================================================
# A few overflows that the detailed router clears do not stop the flow. The
# overflow is read from the global route log and recorded with each run.
# Timing is repaired at global route, where the hold cells that the tree step
# put on input ports cost up to 59 ps of setup, so that the ECO on the routed
# database has little left to change.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/scripts/route_layers.tcl

# Routing keep-out over edge pin fields, by level (flow/scripts/route_pin_band.tcl).
# The packer's west and east edges hold a signal pin on every M4 track
# (48 nm apart, 544 and 527 pins). In run release_run2 its ECO stage's second
# full route ran a net on M5 over the west pins' stubs and dropped it onto
# another pin, a short that rerouting the two nets did not clear. M3 and M5,
# the layers below and above the pins, are kept out of the 0.54 um band
# between the die edge and the core over the pins, so that each pin leaves
# the band on M4. The lane's pins stand 288 nm apart or more, and the top's
# pins are not in a field; neither names layers.
PIN_BAND_LAYERS_kvq_packer = M3 M5
export PIN_BAND_LAYERS     = $(PIN_BAND_LAYERS_$(DESIGN_NAME))
