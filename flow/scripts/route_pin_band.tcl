# -----------------------------------------------------------------------------
# route_pin_band.tcl  Routing keep-out over a partition's edge pin fields
# -----------------------------------------------------------------------------
# Sourced by route_layers.tcl ahead of the global route, for a level that
# sets PIN_BAND_LAYERS. Between the die edge and the core edge, over the
# extent of each edge's signal pins (PIN_BAND_MARGIN beyond the first and
# last, in um), every layer named in PIN_BAND_LAYERS gets a routing
# obstruction, which the global and the detailed router both keep out of.
# The pins then leave the band on their own layer, and no other net runs
# over their stubs or drops a via onto their tracks there.
#
# Seen in the packer's ECO stage (run release_run2): its west edge holds a
# pin on every M4 track. The global route sent ln_data[62] up M5 in the
# first gcell column, and the detailed router ran it on M5 over the pin
# stubs (x = 0.060 um, the pins end at 0.084 um) and dropped it by a V4 via
# onto the pin of ln_data[459]: a short and three end-of-line keep-outs on
# M4, which the router kept through its last pass, and which rerouting the
# two nets with every other wire kept did not clear.

proc pin_band_keepout {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set margin [expr {round(([env_var_exists_and_non_empty PIN_BAND_MARGIN] ? $::env(PIN_BAND_MARGIN) : 1.0) * [$block getDbUnitsPerMicron])}]

  # Each edge's signal pins: their extent along the edge and their layers.
  foreach edge {W E S N} { set lo($edge) {}; set hi($edge) {}; set layers($edge) {} }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= [$die xMin]} {
          set edge W; set a [$box yMin]; set b [$box yMax]
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge E; set a [$box yMin]; set b [$box yMax]
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge S; set a [$box xMin]; set b [$box xMax]
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge N; set a [$box xMin]; set b [$box xMax]
        } else {
          continue
        }
        if {$lo($edge) eq "" || $a < $lo($edge)} { set lo($edge) $a }
        if {$hi($edge) eq "" || $b > $hi($edge)} { set hi($edge) $b }
        lappend layers($edge) [[$box getTechLayer] getName]
      }
    }
  }

  set made 0
  foreach edge {W E S N} {
    if {$lo($edge) eq ""} { continue }
    set a [expr {$lo($edge) - $margin}]
    set b [expr {$hi($edge) + $margin}]
    switch $edge {
      W { set box [list [$die xMin] $a [$core xMin] $b] }
      E { set box [list [$core xMax] $a [$die xMax] $b] }
      S { set box [list $a [$die yMin] $b [$core yMin]] }
      N { set box [list $a [$core yMax] $b [$die yMax]] }
    }
    foreach name $::env(PIN_BAND_LAYERS) {
      if {$name in $layers($edge)} {
        error "pin_band_keepout: $name carries pins on the $edge edge and cannot be kept out there"
      }
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "pin_band_keepout: no routing layer $name"
      }
      odb::dbObstruction_create $block $layer {*}$box
      incr made
      set um [lmap v $box {expr {$v / double([$block getDbUnitsPerMicron])}}]
      puts "pin_band_keepout: $name over the $edge edge's pins ([lsort -unique $layers($edge)]), box $um um"
    }
  }
  if {$made == 0} {
    error "pin_band_keepout: PIN_BAND_LAYERS is set, but no edge has signal pins"
  }
}

pin_band_keepout
