# -----------------------------------------------------------------------------
# outline.tcl  Partition outline from synthesized area
# -----------------------------------------------------------------------------

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Cell and macro area of a synthesized block. Flops are counted at the size
# of their scan twins, which replace them after the floorplan.
proc block_area {block} {
  set db [$block getDataBase]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} scan_name]} {
      set master [$db findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  return [list $cell_area $macro_area]
}

# The die is rounded up to 0.432 um in x and 2.16 um in y, on which the pin
# tracks of M3 to M6 and the rows repeat, so that mirrored copies stay on
# track at the top. The core is inset by two rows.
proc die_width {core_area die_height} {
  set core_width [expr {$core_area / ($die_height - 1.08)}]
  expr {ceil(($core_width + 1.08) / 0.432 - 1e-6) * 0.432}
}

# =============================================================================
# Areas
# =============================================================================
lassign [block_area [ord::get_db_block]] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION_TARGET)}]
set spine $::env(SPINE_HEIGHT)
set top_fixed [expr {2 * $::env(CHANNEL_WIDTH) + $::env(EGRESS_WIDTH)}]

# =============================================================================
# Outline
# =============================================================================
set frozen_size [string toupper $::env(DESIGN_NAME)]_DIE_SIZE
if {[info exists ::env($frozen_size)]} {
  # Frozen at RTL freeze: a later change of the synthesized area moves only
  # the utilization.
  lassign $::env($frozen_size) die_width die_height
} elseif {[info exists ::env(LANE_OUTLINE)]} {
  # The packer spans the die height that the lanes and the spine set.
  source $::env(LANE_OUTLINE)
  set die_height [expr {2 * $kvq_lane_die_height + $spine}]
  set die_width [die_width $core_area $die_height]
} else {
  # The lane height is chosen on the 2.16 um grid so that the die, with the
  # packer at its synthesized area, comes nearest the required aspect ratio.
  set packer_db [odb::dbDatabase_create]
  odb::read_db $packer_db $::env(PACKER_SYNTH_ODB)
  lassign [block_area [[$packer_db getChip] getBlock]] packer_cells packer_macros
  set packer_core_area [expr {($packer_cells + $packer_macros) / $::env(PACKER_UTILIZATION)}]

  set best_error inf
  for {set height 64.8} {$height <= 259.2} {set height [expr {$height + 2.16}]} {
    set width [die_width $core_area $height]
    set top_height [expr {2 * $height + $spine}]
    set top_width [expr {2 * $width + $top_fixed + [die_width $packer_core_area $top_height]}]
    set error [expr {abs($top_width / $top_height - $::env(DIE_ASPECT))}]
    if {$error < $best_error} {
      set best_error $error
      set die_height $height
      set die_width $width
      set die_aspect [expr {$top_width / $top_height}]
    }
  }
  utl::info FLW 932 [format "Lane height %.2f um gives a die aspect ratio of %.3f." \
    $die_height $die_aspect]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0.540 0.540 %.3f %.3f" [expr {$die_width - 0.54}] \
  [expr {$die_height - 0.54}]]

# =============================================================================
# Record
# =============================================================================
set utilization [expr {($cell_area + $macro_area) / (($die_width - 1.08) * ($die_height - 1.08))}]
set record [open $::env(REPORTS_DIR)/outline.tcl w]
puts $record [format "set %s_cell_area   %.1f" $::env(DESIGN_NAME) $cell_area]
puts $record [format "set %s_macro_area  %.1f" $::env(DESIGN_NAME) $macro_area]
puts $record [format "set %s_die_width   %.3f" $::env(DESIGN_NAME) $die_width]
puts $record [format "set %s_die_height  %.3f" $::env(DESIGN_NAME) $die_height]
puts $record [format "set %s_utilization %.3f" $::env(DESIGN_NAME) $utilization]
close $record

utl::info FLW 931 [format "Outline %.3f x %.3f um for %.0f um2 of cells and %.0f um2 of macros." \
  $die_width $die_height $cell_area $macro_area]
