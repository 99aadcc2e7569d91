# -----------------------------------------------------------------------------
# macro_util.tcl  Macro queries and placement procedures
# -----------------------------------------------------------------------------

# Instances of one master, in name order.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {$found eq {}} {
    utl::error FLW 921 "No instance of $master_name."
  }
  return [lsort -dictionary $found]
}

# Width and height in microns.
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Places a macro by its lower left corner and fixes it. A macro with M4 pins
# is then moved by less than one track, toward the core centre, so that those
# pins lie on M4 tracks.
proc place_macro_at {name x y orientation} {
  set block [ord::get_db_block]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact \
    -allow_overlap
  set inst [$block findInst $name]

  set pin_y ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M4"} {
          set pin_y [[$iterm getBBox] yCenter]
          break
        }
      }
    }
    if {$pin_y ne ""} {
      break
    }
  }
  if {$pin_y eq ""} {
    $inst setPlacementStatus FIRM
    return
  }

  set tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set below [expr {($pin_y - $origin) % $pitch}]
  set core [$block getCoreArea]
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_y < [$core yCenter]} {
    set inst_y [expr {$inst_y + ($below ? $pitch - $below : 0)}]
  } else {
    set inst_y [expr {$inst_y - $below}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $inst_x $inst_y
  $inst setPlacementStatus FIRM
}
