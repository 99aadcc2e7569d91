# -----------------------------------------------------------------------------
# scan_release.tcl  Chain ends released for repair after placement
# -----------------------------------------------------------------------------

# The chain end cells were kept untouched through the buffer removal at the
# start of global placement. Repair may now size and buffer them, since the
# scan outputs are timed in functional mode too.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_end_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Buffers from timing-driven placement come without supply connections.
global_connect
