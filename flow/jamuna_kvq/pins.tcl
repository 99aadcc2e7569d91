# -----------------------------------------------------------------------------
# pins.tcl  Top pins by interface and edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1

# The spine lies between the south lanes' north edges and the north lanes'
# south edges. The channel between the south lanes leads to it from the
# south edge.
set spine_y0 $die_y0
set spine_y1 $die_y1
set south_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvq_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [[$block getDieArea] yMin]} {
    set spine_y0 [expr {max($spine_y0, [ord::dbu_to_microns [$box yMax]])}]
    lappend south_lanes [list [$box xMin] [$box xMax]]
  } else {
    set spine_y1 [expr {min($spine_y1, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set south_lanes [lsort -integer -index 0 $south_lanes]
set channel_x0 [ord::dbu_to_microns [lindex $south_lanes 0 1]]
set channel_x1 [ord::dbu_to_microns [lindex $south_lanes 1 0]]

# =============================================================================
# Interfaces
# =============================================================================
set_io_pin_constraint -region left:$spine_y0-$spine_y1 -pin_names [get_ports kv_*]
set_io_pin_constraint -region right:* -pin_names [get_ports {eg_* cr_*}]
set_io_pin_constraint -region bottom:$channel_x0-$channel_x1 \
  -pin_names [get_ports {reg_* rst_n scan_*}]

# =============================================================================
# Straps at the side edges
# =============================================================================
# The M6 straps run to the west and east edges. The pin placer keeps pins
# off them but not out of their spacing, and the routed top kept 25 markers,
# all of them M6 pins within 1 nm of a strap, so pins stay 0.1 um clear.
set strap_keepout 0.1
set exclusions {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M6"} {
        continue
      }
      set y0 [format %.3f [expr {[ord::dbu_to_microns [$box yMin]] - $strap_keepout}]]
      set y1 [format %.3f [expr {[ord::dbu_to_microns [$box yMax]] + $strap_keepout}]]
      if {[ord::dbu_to_microns [$box xMin]] <= $die_x0} {
        lappend exclusions left:$y0-$y1
      }
      if {[ord::dbu_to_microns [$box xMax]] >= $die_x1} {
        lappend exclusions right:$y0-$y1
      }
    }
  }
}
foreach exclusion [lsort -unique $exclusions] {
  lappend ::env(PLACE_PINS_ARGS) -exclude $exclusion
}
utl::info FLW 941 "[llength [lsort -unique $exclusions]] pin exclusions beside M6 straps at the side edges."

# =============================================================================
# Clock
# =============================================================================
# The H-tree starts at the middle of the south edge, which lies under lane 1,
# so the pin is on M7 above the lane's layers.
place_pin -pin_name clk -layer M7 -location [list [expr {($die_x0 + $die_x1) / 2}] $die_y0] \
  -pin_size {0.032 0.48} -force_to_die_boundary
