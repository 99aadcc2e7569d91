# -----------------------------------------------------------------------------
# scan_swap.tcl  Replace every flop by its scan twin
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Only plain rising-edge flops have a twin (DFFHQNx<n> to SDFHx<n>). Anything
# else would leave the chains incomplete, so it stops the flow. The SRAMs
# count as registers in their views and are left out.
set flops [all_registers -edge_triggered -cells]
set latches [all_registers -level_sensitive -cells]
foreach cell $latches {
  if {![string match ICG* [get_property $cell ref_name]]} {
    utl::error FLW 901 "Latch [get_name $cell] has no scan twin."
  }
}

set swapped 0
foreach cell $flops {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regsub {^DFFHQNx(\d)_} $master {SDFHx\1_} scan_master]} {
    utl::error FLW 902 "Flop $name ($master) has no scan twin."
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 903 "Swapped $swapped flops for scan flops."
