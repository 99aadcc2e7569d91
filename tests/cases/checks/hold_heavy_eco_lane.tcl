# -----------------------------------------------------------------------------
# hold_heavy_eco_lane.tcl  Lane with the ECO's delay cells over the area limit
# -----------------------------------------------------------------------------
# Usage: as hold_heavy_lane.tcl. The cells take the names of the ECO's
# hold-cell step (eco_hold_ and a number), so the check fails only if it
# counts those names too.

set ::env(HOLD_PREFIX) eco_hold_
source [file join [file dirname [info script]] hold_heavy_lane.tcl]
