# -----------------------------------------------------------------------------
# handoff_port_slack.tcl  Worst slack at every partition port
# -----------------------------------------------------------------------------
# Usage: sta -no_splash -exit scripts/handoff_port_slack.tcl, from the project
#   root with the HANDOFF_ variables that mk/handoff.mk sets.

set started [clock seconds]
set ::handoff_title "PORT SLACK"
source [file join [file dirname [info script]] handoff_sta.tcl]

if {[catch {

# =============================================================================
# Settings
# =============================================================================
set view    [setting HANDOFF_VIEW]
set mode    [setting HANDOFF_MODE]
set corner  [setting HANDOFF_CORNER]
set netlist [setting HANDOFF_NETLIST]
set sdc     [setting HANDOFF_SDC]
set table   [setting HANDOFF_TABLE]
set work    [setting HANDOFF_WORK]
setting FLOW_HOME

set top        jamuna_kvq
set partitions {u_lane0 kvq_lane u_lane1 kvq_lane u_lane2 kvq_lane u_lane3 kvq_lane u_packer kvq_packer}

if {$view ni {abstract flat}} { stop "HANDOFF_VIEW is $view, not abstract or flat" }
if {$mode ni {func shift}} { stop "HANDOFF_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}} { stop "HANDOFF_CORNER is $corner, not SS or FF" }

# The abstract view reads the partitions' Liberty files and the top's
# parasitics, the flat view every level's parasitics.
set spef [dict create $top [setting HANDOFF_SPEF_TOP]]
# A partition's view for the late paths is read with -max and its view for
# the early paths, which differs in its clock-to-output tables, with -min.
if {$view eq "abstract"} {
  set abstracts [setting HANDOFF_ABSTRACTS]
  set abstracts_early [setting HANDOFF_ABSTRACTS_EARLY]
  if {[llength $abstracts] != [llength $abstracts_early]} {
    stop "[llength $abstracts] late views and [llength $abstracts_early] early views"
  }
} else {
  set abstracts {}
  set abstracts_early {}
  dict set spef kvq_lane   [setting HANDOFF_SPEF_kvq_lane]
  dict set spef kvq_packer [setting HANDOFF_SPEF_kvq_packer]
}
puts "$view view of $top, mode $mode, corner $corner, constraints $sdc"

set liberty [cell_liberty $corner]
require_files [concat $liberty $abstracts $abstracts_early $netlist [dict values $spef] $sdc]

# =============================================================================
# Design
# =============================================================================
read_cell_liberty $liberty $work
foreach file $abstracts { read_liberty -max $file }
foreach file $abstracts_early { read_liberty -min $file }
foreach file $netlist { read_verilog $file }
link_design -no_black_boxes $top

foreach {instance cell} $partitions {
  set found [get_cells -quiet $instance]
  if {![llength $found]} { stop "$top has no instance $instance" }
  if {[get_property $found ref_name] ne $cell} { stop "$instance is a [get_property $found ref_name], not a $cell" }
  set hierarchical [get_property $found is_hierarchical]
  if {$hierarchical != ($view eq "flat")} {
    stop "$instance is [expr {$hierarchical ? "a netlist" : "a library cell"}] in the $view view"
  }
}
puts "[sta::network_leaf_instance_count] leaf cells"

read_parasitics [dict get $spef $top]
if {$view eq "flat"} {
  foreach {instance cell} $partitions {
    read_parasitics [dict get $spef $cell] -path $instance
  }
}
check_annotation

read_constraints $sdc $mode $corner

# Both runs compare slacks without clock reconvergence pessimism removal. A
# pin's slack takes its required time from the worst path at the endpoint,
# and that path's reconvergence credit may belong to another launch: on the
# final top at FF, the flat run read hold at u_lane1/hold13766/A, the lane's
# in_valid input buffer, 137.0 ps with it on, while the worst path through
# that pin had 112.1 ps. Without the credit the two agree (106.7 ps), and the
# views are compared on the same terms.
set sta_crpr_enabled 0

# The top's constraints see the SRAMs only in the flat view, so the
# partitions' 10% derate on their typical-only timing is repeated there.
if {$view eq "flat"} {
  set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64 */fakeram_256x128}]
  if {[llength $sram_cells] != 3} { stop "[llength $sram_cells] of the 3 SRAM views found for their derate" }
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late  1.10 $sram_cells
}

# =============================================================================
# Port slack
# =============================================================================
# A path through a partition input passes one of the leaf pins inside that
# its net reaches, and a path through an output one of the leaf pins outside.
# An abstract's pin is itself a leaf pin. A pin held by case analysis gets
# no slack.
proc port_targets {pin instance} {
  if {[$pin is_leaf]} { return [list $pin] }
  set inside [expr {[get_property $pin direction] eq "input"}]
  set targets {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {!([$other is_leaf] || [$other is_top_level_port]) || ![$other is_load]} continue
    if {[string match $instance/* [get_full_name $other]] == $inside} { lappend targets $other }
  }
  $connected finish
  return $targets
}

proc worst {pins property} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

set channel [open $table.new w]
puts $channel "# $view view, mode $mode, corner $corner, slack in ps"
puts $channel [join {instance port direction setup hold} "\t"]
set ports 0
set constant 0
foreach {instance cell} $partitions {
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$port in {clk VDD VSS}} continue
    set targets [port_targets $pin $instance]
    if {![llength $targets]} { stop "no leaf pin on the net of $instance/$port" }
    set free {}
    foreach target $targets {
      if {[sta::pin_sim_logic_value $target] ni {0 1}} { lappend free $target }
    }
    if {[llength $free]} {
      set setup [worst $free slack_max]
      set hold  [worst $free slack_min]
    } else {
      set setup constant
      set hold  constant
      incr constant
    }
    puts $channel [join [list $instance $port [get_property $pin direction] $setup $hold] "\t"]
    incr ports
  }
}
close $channel
file rename -force $table.new $table
puts "$ports partition ports, $constant held by case analysis, written to $table"

} error]} {
  puts "FAIL  $error"
  stop "the script stopped"
}

puts "run time [expr {[clock seconds] - $started}] s"
puts "PORT SLACK PASS"
exit 0
