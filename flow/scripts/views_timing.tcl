# -----------------------------------------------------------------------------
# views_timing.tcl  A partition's timing view at one corner, with its tables
# -----------------------------------------------------------------------------
# Runs in a session of its own for each corner (CORNERS holds one corner), so
# that no view gets another corner's delays.
#
# write_timing_model sets the SDC's timing derates aside while it models the
# partition, and it writes each input's setup and hold constraint as one
# scalar, at the input transition of the SDC and the clock pin's transition.
# Flat timing derates the partition's own clock and data paths, and the top
# drives the inputs with faster edges and the clock pin with a slower one.
# On the first hand-off of the views, the top read hold at the partitions'
# inputs up to 72 ps better on the views than flat timing at SS.
#
# This script therefore writes four kinds of figures for the corner:
#   1. write_timing_model once for each clock pin transition of
#      VIEW_CLOCK_SLEWS, into VIEW_WORK/<design>_<corner>_clk<slew>.lib; the
#      clock-to-output tables of these files become the rows of a table over
#      the clock pin's transition;
#   2. the setup and hold constraint of every data input, for each input
#      edge, at every pair of input transition (VIEW_DATA_SLEWS) and clock
#      pin transition (VIEW_CLOCK_SLEWS), with the SDC's derates in place;
#   3. the same constraints without derates at the first clock pin transition
#      and the SDC's own input transition, which must equal the scalars that
#      write_timing_model wrote in the first file (checked by
#      lib_view_tables.py);
#   4. the latest and earliest clock-to-output delay and transition at every
#      output port, for each load at the port of VIEW_OUTPUT_LOADS and each
#      clock pin transition, with the partition's own wire from the driver to
#      the port in the path (section 4 below).
# The constraints come from the worst slack at each input, with every input
# launched at the clock's edge (input delay 0) and no clock uncertainty:
#   setup constraint = period - setup slack
#   hold constraint  = - hold slack
# which is the margin that write_timing_model computes (data delay against
# the capture clock's latency, plus the register's own setup or hold time).
# Output: VIEW_WORK/<design>_<corner>_constraints.tsv with the columns
#   kind clock_slew data_slew port edge setup hold
# kind is "derated" or "calibration"; a constraint with no path is "-".
# And VIEW_WORK/<design>_<corner>_outputs.tsv with the columns
#   kind clock_slew load port edge delay transition
# kind is "late" or "early"; an output with no path from the clock is "-".

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

foreach name {CORNERS VIEW_WORK VIEW_CLOCK_SLEWS VIEW_DATA_SLEWS VIEW_OUTPUT_LOADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_timing: $name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "views_timing: CORNERS is '$::env(CORNERS)', not one corner"
}
set corner  $::env(CORNERS)
set work    $::env(VIEW_WORK)
set design  $::env(DESIGN_NAME)
set clock_slews $::env(VIEW_CLOCK_SLEWS)
set data_slews  $::env(VIEW_DATA_SLEWS)
file mkdir $work

# As the flow's abstract step: propagated clocks, and no source latency,
# which the top supplies.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set clocks [all_clocks]
if {[llength $clocks] != 1} { error "views_timing: [llength $clocks] clocks, not one" }
set clock [lindex $clocks 0]
set clock_ports [get_property $clock sources]
if {[llength $clock_ports] != 1} { error "views_timing: the clock has [llength $clock_ports] sources, not one port" }
set clock_port_name [get_full_name [lindex $clock_ports 0]]

set data_ports {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ne $clock_port_name} { lappend data_ports $port }
}
if {![llength $data_ports]} { error "views_timing: no data input" }
puts "views_timing: $design at $corner, [llength $data_ports] data inputs, clock pin $clock_port_name"

# 1. The models, one for each clock pin transition
foreach slew $clock_slews {
  set_input_transition $slew [get_ports $clock_port_name]
  set lib [file join $work ${design}_${corner}_clk${slew}.lib]
  write_timing_model -scene $corner $lib
  puts "views_timing: wrote $lib"
}

# 2. and 3. The input constraints. Each port is launched at the clock's
# edge, with no clock uncertainty. write_timing_model counts a constraint from
# the capture clock's latency alone, whatever the capture edge, and the top
# applies its own exceptions to the view's arcs; so the exceptions from the
# inputs (the scan enable's multicycle) are taken off here too.
proc launch_state {} {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  foreach port $::data_ports {
    unset_input_delay $port
    set_input_delay 0 -clock [all_clocks] $port
    unset_path_exceptions -from $port
  }
}

# With every input launched at the clock's edge, the worst slack at an input
# port is the worst slack of the paths from it, for the edge at the port.
proc constraints {port} {
  set period [get_property [all_clocks] period]
  set out {}
  foreach edge {rise fall} {
    set row [list $edge]
    foreach delay {max min} {
      set slack [get_property $port slack_${delay}_${edge}]
      if {$slack eq "" || abs($slack) > 1e20} {
        lappend row -
        continue
      }
      lappend row [format %.4f [expr {$delay eq "max" ? $period - $slack : -$slack}]]
    }
    lappend out $row
  }
  return $out
}

set tsv [file join $work ${design}_${corner}_constraints.tsv]
set channel [open $tsv w]
puts $channel "kind\tclock_slew\tdata_slew\tport\tedge\tsetup\thold"
set started [clock seconds]

# 3. Calibration first, while the inputs still have the SDC's transitions:
# the first model's state, without derates.
set_input_transition [lindex $clock_slews 0] [get_ports $clock_port_name]
launch_state
unset_timing_derate
foreach port $data_ports {
  foreach row [constraints $port] {
    puts $channel [join [list calibration [lindex $clock_slews 0] sdc [get_full_name $port] {*}$row] \t]
  }
}

# 2. The SDC again, for its derates, then the grid of transitions
read_sdc $::env(RESULTS_DIR)/6_final.sdc
launch_state
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_port_name]
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    foreach port $data_ports {
      foreach row [constraints $port] {
        puts $channel [join [list derated $clock_slew $data_slew [get_full_name $port] {*}$row] \t]
      }
    }
  }
}
close $channel
puts "views_timing: wrote $tsv in [expr {[clock seconds] - $started}] s"

# 4. The clock-to-output delay and transition at every output, with the
# load at the port. write_timing_model models an output as its last driver
# placed at the port: its table is the arrival at the port under the SDC's
# load, moved along the driver cell's own table for other loads. The wire
# between that driver and the port is left out of the slope, so the top
# drives its own wire from the port through no resistance. On the packer's
# ln_ready[0] the BUFx24 that drives it sits 1.27 kohm of wire from the port
# (6_final.spef): with 23 fF at the port its arrival is 21 ps later and its
# transition 84.5 ps against the table's 25.0 ps, and the top read setup at
# the lane-to-packer crossings up to 22 ps better on the views than in flat
# timing. Here each output gets its arrival and transition at the port for
# every load of VIEW_OUTPUT_LOADS, latest and earliest, at each clock pin
# transition, without derates (the top derates the view's arcs).
#
# OpenSTA places a port's pin load in the net's parasitics when the load is
# set before the net is first timed. A load changed after that replaces the
# whole net by a lumped capacitance: on the packer, with 23 fF set so, the
# arrival at ln_ready[0] was 408.6 ps against 429.6 ps with the SPEF read
# again. So the SPEF is read again after each load, and the script stops if
# no output's transition degrades between its driver and its port, which is
# what a lumped net gives.
set output_loads $::env(VIEW_OUTPUT_LOADS)
set output_ports [get_ports -filter "direction == output"]
if {![llength $output_ports]} { error "views_timing: no output" }
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
foreach port $data_ports {
  unset_input_delay $port
}
foreach port $output_ports {
  unset_output_delay $port
  unset_path_exceptions -to $port
  set_output_delay 0 -clock [all_clocks] $port
}
# The driver pin of each output, for the load check
set output_drivers {}
foreach port $output_ports {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] != 1} { error "views_timing: no net named as the output [get_full_name $port]" }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "views_timing: [get_full_name $port] has [llength $driver] drivers" }
  lappend output_drivers $driver
}
set period [get_property [all_clocks] period]
set tsv [file join $work ${design}_${corner}_outputs.tsv]
set channel [open $tsv w]
puts $channel "kind\tclock_slew\tload\tport\tedge\tdelay\ttransition"
set started [clock seconds]
foreach load $output_loads {
  set_load -pin_load $load $output_ports
  read_spef $::env(RESULTS_DIR)/6_final.spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clock_port_name]
    foreach port $output_ports driver $output_drivers {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set late  [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
        if {$late eq "" || abs($late) > 1e20 || $early eq "" || abs($early) > 1e20} {
          puts $channel [join [list late $clock_slew $load $name $edge - -] \t]
          puts $channel [join [list early $clock_slew $load $name $edge - -] \t]
          continue
        }
        puts $channel [join [list late $clock_slew $load $name $edge \
          [format %.4f [expr {$period - $late}]] [format %.4f [get_property $port slew_max_$edge]]] \t]
        puts $channel [join [list early $clock_slew $load $name $edge \
          [format %.4f $early] [format %.4f [get_property $port slew_min_$edge]]] \t]
      }
    }
  }
  # With the net's parasitics in place, the transition degrades along the
  # wire from the driver to the port; a lumped net gives the port the
  # driver's own transition.
  set degraded 0
  foreach port $output_ports driver $output_drivers {
    if {[get_property $port slew_max_rise] > [get_property $driver slew_max_rise] + 0.01} { incr degraded }
  }
  puts "views_timing: load $load fF, $degraded of [llength $output_ports] outputs with a transition degraded by their wire"
  if {!$degraded} { error "views_timing: at $load fF no output's transition degrades between its driver and the port: the nets are lumped" }
}
close $channel
puts "views_timing: wrote $tsv in [expr {[clock seconds] - $started}] s"

# The abstract LEF, once for the level (VIEW_LEF names it, or is empty)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views_timing: wrote $::env(VIEW_LEF)"
}
