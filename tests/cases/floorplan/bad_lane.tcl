# -----------------------------------------------------------------------------
# bad_lane.tcl  Placed lane with a turned bank, a moved pin, a cut chain
# -----------------------------------------------------------------------------
# Usage: openroad -exit -no_init tests/cases/floorplan/bad_lane.tcl
#   with BAD_INPUT_ODB and BAD_OUTPUT_ODB set.

read_db $::env(BAD_INPUT_ODB)
set block [ord::get_db_block]

# Bank turned so that its pins face the lane edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# Stream pin moved to the south edge
set bterm [$block findBTerm {out_valid}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 2000 0 [expr {2000 + $width}] $height

# Chain cut at one flop's scan input
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_OUTPUT_ODB)
