# -----------------------------------------------------------------------------
# repair_setup.tcl  Setup repair after placement sizing
# -----------------------------------------------------------------------------

# Hold waits for the clock tree. Detailed placement follows in the next step.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
