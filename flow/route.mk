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
