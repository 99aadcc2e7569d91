# -----------------------------------------------------------------------------
# check_placed.tcl  Placed database checks for CI
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

# =============================================================================
# Constraints
# =============================================================================
# The project's own SDC is read again, since the flow's written copy drops
# whatever matched nothing.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "SDC: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
  -multiple_clock -loops -generated_clocks
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
  fail "check_setup reports:\n$setup_messages"
}

# =============================================================================
# Macros
# =============================================================================
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# =============================================================================
# Supplies
# =============================================================================
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [$net getBTermCount] == 0} {
    fail "supply $net_name has no grid or no pin"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$unconnected < 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr unconnected
      }
    }
  }
}
if {$unconnected >= 10} {
  fail "$unconnected supply pins are not connected in all"
}

if {$failures > 0} {
  utl::error FLW 941 "$failures placement checks failed."
}
utl::info FLW 942 "Placement checks passed on $::env(CHECK_STAGE)."
