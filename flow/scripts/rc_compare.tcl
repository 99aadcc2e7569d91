# -----------------------------------------------------------------------------
# rc_compare.tcl  Global-route parasitic estimates against extraction
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# =============================================================================
# Inputs
# =============================================================================
set routed_db [env_or RC_COMPARE_DB 5_3_fillcell.odb]
set stage_sdc [env_or RC_COMPARE_SDC 5_route.sdc]
set spef_file [env_or RC_COMPARE_SPEF $::env(RESULTS_DIR)/5_4_extract.spef]
foreach file [list $::env(RESULTS_DIR)/$routed_db $::env(RESULTS_DIR)/$stage_sdc $spef_file] {
  if {![file readable $file]} { error "rc_compare: $file is missing" }
}

# Sample size a length class and dominant layer, length classes in um, the
# slack distance that counts as a disagreement, and the extracted slack under
# which an endpoint is near failure, in ps
set per_group    [env_or RC_COMPARE_PER_GROUP 30]
set short_length 10.0
set long_length  50.0
set slack_step   5.0
set near_slack   25.0

set work_dir $::env(OBJECTS_DIR)/rc_compare
file mkdir $work_dir
set report [open $::env(REPORTS_DIR)/rc_compare.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

load_design $routed_db $stage_sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scripts/clock_util.tcl
set clock_pins [register_clock_pins]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
note "rc_compare on [$block getName]: $::env(RESULTS_DIR)/$routed_db against $spef_file"

# =============================================================================
# Layers
# =============================================================================
# The estimate's layer values are read from the platform's file, since the
# tool has no query for them.
set rc_file [env_or LAYER_PARASITICS_FILE $::env(PLATFORM_DIR)/setRC.tcl]
set base_rc [dict create]
set rc_channel [open $rc_file]
foreach line [split [read $rc_channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)$} $line -> kind layer rest]} {
    set values [dict create kind $kind resistance 0.0 capacitance 0.0]
    regexp {\-resistance\s+(\S+)} $rest -> resistance
    if {[info exists resistance]} { dict set values resistance $resistance; unset resistance }
    regexp {\-capacitance\s+(\S+)} $rest -> capacitance
    if {[info exists capacitance]} { dict set values capacitance $capacitance; unset capacitance }
    dict set base_rc $layer $values
  }
}
close $rc_channel

set top_layer [[$tech findLayer [env_or MAX_ROUTING_LAYER M5]] getRoutingLevel]
set metal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_layer} {
    lappend metal_layers [$layer getName]
  }
}

# =============================================================================
# Routed wires
# =============================================================================
# Wire length by layer and via count of a routed net. One decoder serves
# every net, because deleting a decoder after each net crashed the tool.
set decoder [odb::dbWireDecoder]
proc routed_lengths {net} {
  set lengths [dict create vias 0]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set decoder $::decoder
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} { break }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous ne {}} {
        lassign $previous x0 y0
        dict incr lengths [[$decoder getLayer] getName] [expr {abs($x - $x0) + abs($y - $y0)}]
      }
      set previous [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict incr lengths vias
    }
  }
  return $lengths
}

# Net names lose their escapes here and in the SPEF files alike, so that
# both compare.
set dbu [$tech getDbUnitsPerMicron]
array set routed {}
array set is_clock {}
array set pin_count {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
  if {[$net getWire] eq "NULL"} { continue }
  set name [string map {\\ {}} [$net getName]]
  set routed($name) [routed_lengths $net]
  set is_clock($name) [expr {[$net getSigType] eq "CLOCK"}]
  set pin_count($name) [$net getITermCount]
}
note "routed nets: [array size routed]"

proc total_length {lengths} {
  set total 0
  dict for {layer length} $lengths {
    if {$layer ne "vias"} { incr total $length }
  }
  return [expr {double($total) / $::dbu}]
}

proc dominant_layer {lengths} {
  set best ""
  set most -1
  dict for {layer length} $lengths {
    if {$layer ne "vias" && $length > $most} {
      set best $layer
      set most $length
    }
  }
  return $best
}

proc length_class {length} {
  if {$length < $::short_length} { return short }
  if {$length < $::long_length} { return medium }
  return long
}

# =============================================================================
# Sample
# =============================================================================
# Every class and dominant layer gets up to per_group nets, spread evenly
# over its length order. Clock nets form a class of their own.
array set members {}
foreach name [array names routed] {
  set lengths $routed($name)
  set length [total_length $lengths]
  set group [expr {$is_clock($name) ? "clock" : [length_class $length]}]
  lappend members($group,[dominant_layer $lengths]) [list $name $length]
}
set sample {}
foreach key [lsort [array names members]] {
  set sorted [lsort -real -index 1 $members($key)]
  set count [llength $sorted]
  set take [expr {min($count, $per_group)}]
  for {set i 0} {$i < $take} {incr i} {
    lappend sample [lindex $sorted [expr {int(($i + 0.5) * $count / $take)}] 0]
  }
}
set sample [lsort -unique $sample]
array set in_sample {}
foreach name $sample { set in_sample($name) 1 }
note "sampled nets: [llength $sample]"

# =============================================================================
# SPEF reading
# =============================================================================
# Wire capacitance in fF (ground and coupling) and resistance in kohm of
# every net, and the RC network of the sampled ones. The capacitance is the
# total in each net's header, because the estimate's writer leaves out the
# capacitance on pin nodes that timing counts.
proc spef_name {token map_var} {
  upvar 1 $map_var name_map
  if {[string index $token 0] eq "*"} {
    set colon [string first ":" $token]
    if {$colon < 0} {
      set key $token
      set suffix ""
    } else {
      set key [string range $token 0 [expr {$colon - 1}]]
      set suffix [string range $token $colon end]
    }
    if {[info exists name_map($key)]} { set token $name_map($key)$suffix }
  }
  return [string map {\\ {}} $token]
}

proc read_spef_nets {file result_var} {
  upvar 1 $result_var result
  array unset result
  array set name_map {}
  array set unit {C 1.0 R 1.0}
  set scale {FF 1.0 PF 1000.0 OHM 0.001 KOHM 1.0}
  set channel [open $file]
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    if {$line eq ""} { continue }
    set fields [regexp -all -inline {\S+} $line]
    set head [lindex $fields 0]
    switch -- $head {
      *C_UNIT { set unit(C) [expr {[lindex $fields 1] * [dict get $scale [string toupper [lindex $fields 2]]]}]; continue }
      *R_UNIT { set unit(R) [expr {[lindex $fields 1] * [dict get $scale [string toupper [lindex $fields 2]]]}]; continue }
      *NAME_MAP { set section map; continue }
      *PORTS { set section ports; continue }
      *D_NET {
        set net [spef_name [lindex $fields 1] name_map]
        set keep [info exists ::in_sample($net)]
        set result($net) [dict create cap [expr {[lindex $fields 2] * $unit(C)}] coupling 0.0 res 0.0]
        if {$keep} { set result($net,graph) [dict create driver "" loads {} edges {}] }
        set section net
        continue
      }
      *CONN { set section conn; continue }
      *CAP { set section cap; continue }
      *RES { set section res; continue }
      *END { set section ""; set net ""; continue }
    }
    switch -- $section {
      map {
        set name_map($head) [lindex $fields 1]
      }
      conn {
        if {!$keep} { continue }
        set pin [spef_name [lindex $fields 1] name_map]
        set direction [lindex $fields 2]
        set is_driver [expr {($head eq "*I" && $direction eq "O") || ($head eq "*P" && $direction eq "I")}]
        if {$is_driver} {
          dict set result($net,graph) driver $pin
        } else {
          dict lappend result($net,graph) loads $pin
        }
      }
      cap {
        if {[llength $fields] == 4} {
          set value [expr {[lindex $fields end] * $unit(C)}]
          dict set result($net) coupling [expr {[dict get $result($net) coupling] + $value}]
        }
      }
      res {
        set value [expr {[lindex $fields 3] * $unit(R)}]
        dict set result($net) res [expr {[dict get $result($net) res] + $value}]
        if {$keep} {
          dict lappend result($net,graph) edges \
            [list [spef_name [lindex $fields 1] name_map] [spef_name [lindex $fields 2] name_map] $value]
        }
      }
    }
  }
  close $channel
}

# Resistance from the driver to each load, over a tree walk of the network
proc load_resistances {graph} {
  set adjacent [dict create]
  foreach edge [dict get $graph edges] {
    lassign $edge from to value
    dict lappend adjacent $from [list $to $value]
    dict lappend adjacent $to [list $from $value]
  }
  set driver [dict get $graph driver]
  set resistance [dict create $driver 0.0]
  set queue [list $driver]
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    if {![dict exists $adjacent $node]} { continue }
    foreach step [dict get $adjacent $node] {
      lassign $step next value
      if {[dict exists $resistance $next]} { continue }
      dict set resistance $next [expr {[dict get $resistance $node] + $value}]
      lappend queue $next
    }
  }
  set loads [dict create]
  foreach load [dict get $graph loads] {
    if {[dict exists $resistance $load]} { dict set loads $load [dict get $resistance $load] }
  }
  return $loads
}

# =============================================================================
# Timing
# =============================================================================
proc endpoint_slacks {label scene path_delay} {
  set file $::work_dir/endpoints_${label}_${scene}_$path_delay.txt
  report_checks -path_delay $path_delay -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -format end > $file
  set slacks [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} {
      if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
      }
    }
  }
  close $channel
  return $slacks
}

proc timing_snapshot {label} {
  set snapshot [dict create]
  foreach scene {slow fast} {
    foreach path_delay {max min} {
      dict set snapshot $scene,$path_delay [endpoint_slacks $label $scene $path_delay]
    }
  }
  dict set snapshot latency [list [mean_arrival $::clock_pins max] [mean_arrival $::clock_pins min]]
  return $snapshot
}

# Wire delay from the driver to one load, the mean of rise and fall in the
# late arrivals (slow corner)
proc wire_delay {driver load} {
  set total 0.0
  foreach edge {rise fall} {
    set from [get_property $driver arrival_max_$edge]
    set to [get_property $load arrival_max_$edge]
    if {![string is double -strict $from] || ![string is double -strict $to] ||
        abs($from) > 1e6 || abs($to) > 1e6} { return "" }
    set total [expr {$total + $to - $from}]
  }
  return [expr {$total / 2.0}]
}

proc sta_pin {spef_pin} {
  set colon [string last ":" $spef_pin]
  if {$colon >= 0} {
    set spef_pin "[string range $spef_pin 0 [expr {$colon - 1}]]/[string range $spef_pin [expr {$colon + 1}] end]"
  }
  set pin [sta::find_pin $spef_pin]
  if {$pin eq "NULL"} { set pin [sta::find_pin [string map {[ \\[ ] \\]} $spef_pin]] }
  if {$pin eq "NULL"} { return "" }
  return $pin
}

# =============================================================================
# Estimates
# =============================================================================
proc apply_layer_rc {values} {
  dict for {layer entry} $values {
    if {[dict get $entry kind] eq "via"} {
      set_layer_rc -via $layer -resistance [dict get $entry resistance]
    } else {
      set_layer_rc -layer $layer -resistance [dict get $entry resistance] \
        -capacitance [dict get $entry capacitance]
    }
  }
}

proc estimate {label} {
  estimate_parasitics -global_routing -spef_file $::work_dir/$label.spef
  return $::work_dir/${label}_slow.spef
}

if {![grt::have_routes]} {
  error "rc_compare: $routed_db holds no global route"
}

# =============================================================================
# Extracted parasitics
# =============================================================================
read_spef_nets $spef_file extracted

# =============================================================================
# Platform estimate
# =============================================================================
read_spef_nets [estimate platform] platform

set compared {}
set farthest [dict create]
foreach name $sample {
  if {![info exists extracted($name,graph)] || ![info exists platform($name,graph)] ||
      [dict get $extracted($name,graph) driver] eq ""} { continue }
  set far ""
  set most -1.0
  dict for {load value} [load_resistances $extracted($name,graph)] {
    if {$value > $most} { set far $load; set most $value }
  }
  if {$far eq ""} { continue }
  dict set farthest $name $far
  lappend compared $name
}
if {[llength $compared] == 0} {
  error "rc_compare: no sampled net is in both the estimate and $spef_file"
}

# Wire delay to the farthest load of each sampled net
proc sample_delays {} {
  set delays [dict create]
  foreach name $::compared {
    set driver [sta_pin [dict get $::extracted($name,graph) driver]]
    set load [sta_pin [dict get $::farthest $name]]
    if {$driver eq "" || $load eq ""} { continue }
    set delay [wire_delay $driver $load]
    if {$delay ne ""} { dict set delays $name $delay }
  }
  return $delays
}

set timing(platform) [timing_snapshot platform]
set delay(platform) [sample_delays]

# Each layer alone, and the vias alone, give every net's share by layer.
# A value of 1e-10 stands for zero, as in the platform's own M1 line.
set off 1e-10
set parts [concat $metal_layers vias]
foreach part $parts {
  set values [dict create]
  dict for {layer entry} $base_rc {
    set keep [expr {$layer eq $part || ($part eq "vias" && [dict get $entry kind] eq "via")}]
    if {!$keep} {
      dict set entry resistance $off
      dict set entry capacitance $off
    }
    dict set values $layer $entry
  }
  apply_layer_rc $values
  read_spef_nets [estimate part_$part] share_$part
}
apply_layer_rc $base_rc

# =============================================================================
# Layer fit
# =============================================================================
proc solve_least_squares {label rows targets} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} { set matrix($i,$j) 0.0 }
  }
  foreach row $rows target $targets {
    for {set i 0} {$i < $size} {incr i} {
      set a [lindex $row $i]
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + $a * [lindex $row $j]}]
      }
      set matrix($i,$size) [expr {$matrix($i,$size) + $a * $target}]
    }
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set i $column} {$i < $size} {incr i} {
      if {abs($matrix($i,$column)) > abs($matrix($pivot,$column))} { set pivot $i }
    }
    if {abs($matrix($pivot,$column)) < 1e-30} { error "rc_compare: the $label fit is singular" }
    for {set j 0} {$j <= $size} {incr j} {
      set swap $matrix($column,$j)
      set matrix($column,$j) $matrix($pivot,$j)
      set matrix($pivot,$j) $swap
    }
    for {set i 0} {$i < $size} {incr i} {
      if {$i == $column} { continue }
      set factor [expr {$matrix($i,$column) / $matrix($column,$column)}]
      for {set j $column} {$j <= $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($column,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$matrix($i,$size) / $matrix($i,$i)}]
  }
  return $solution
}

proc share {part name key} {
  upvar #0 share_$part shares
  if {![info exists shares($name)]} { return 0.0 }
  return [dict get $shares($name) $key]
}

proc routed_length {name layer} {
  set lengths $::routed($name)
  if {![dict exists $lengths $layer]} { return 0.0 }
  return [expr {double([dict get $lengths $layer]) / $::dbu}]
}

# Signal nets in the routed database, the estimate and the extraction
set fit_nets {}
foreach name [array names routed] {
  if {!$is_clock($name) && [info exists extracted($name)] && [info exists platform($name)]} {
    lappend fit_nets $name
  }
}

# Layers with routed wire, and the estimate's length on each, from its
# capacitance share at the platform value
set used_layers {}
array set estimated_length {}
array set wire_length {}
foreach layer $metal_layers {
  set wire_length($layer) 0.0
  set estimated_length($layer) 0.0
  foreach name $fit_nets {
    set wire_length($layer) [expr {$wire_length($layer) + [routed_length $name $layer]}]
    set estimated_length($layer) [expr {$estimated_length($layer) + [share $layer $name cap]}]
  }
  set unit [dict get $base_rc $layer capacitance]
  set estimated_length($layer) [expr {$unit > 1e-6 ? $estimated_length($layer) / $unit : 0.0}]
  if {$wire_length($layer) > 100.0} { lappend used_layers $layer }
}
if {[llength $used_layers] == 0} {
  error "rc_compare: no routed signal wire to fit"
}

# Capacitance: every signal net's extracted total against its estimated
# share by layer. The fit is on absolute values, so the long nets that
# timing depends on weigh most.
set rows {}
set targets {}
foreach name $fit_nets {
  set row {}
  foreach layer $used_layers { lappend row [share $layer $name cap] }
  lappend rows $row
  lappend targets [dict get $extracted($name) cap]
}
set cap_scale [solve_least_squares "estimated capacitance" $rows $targets]

# Resistance: the path to the farthest load of the sampled signal nets, since
# the total of a net's resistors says little about its delay. The vias keep
# the platform values, because the estimate counts as many vias as the router
# placed and the extraction gives them about the same resistance.
set res_parts $used_layers
set rows {}
set targets {}
foreach name $compared {
  if {$is_clock($name)} { continue }
  set far [dict get $farthest $name]
  set row {}
  foreach part [concat $res_parts vias] {
    upvar #0 share_$part shares
    if {![info exists shares($name,graph)]} { set row {}; break }
    set loads [load_resistances $shares($name,graph)]
    if {![dict exists $loads $far]} { set row {}; break }
    lappend row [dict get $loads $far]
  }
  if {$row eq {}} { continue }
  lappend rows [lrange $row 0 end-1]
  lappend targets [expr {[dict get [load_resistances $extracted($name,graph)] $far] - [lindex $row end]}]
}
set res_scale [solve_least_squares "estimated resistance" $rows $targets]
set res_nets [llength $rows]

set proposed $base_rc
foreach layer $used_layers factor $cap_scale {
  dict set proposed $layer capacitance [format %.4e [expr {$factor * [dict get $base_rc $layer capacitance]}]]
}
foreach layer $res_parts factor $res_scale {
  dict set proposed $layer resistance [format %.4e [expr {$factor * [dict get $base_rc $layer resistance]}]]
}

# Unit values of the routed wires that the extraction implies, with a term a
# pin for pin shapes and a term a via
set cap_rows {}
set res_rows {}
set cap_targets {}
set res_targets {}
foreach name $fit_nets {
  set row {}
  foreach layer $used_layers { lappend row [routed_length $name $layer] }
  lappend cap_rows [concat $row $pin_count($name)]
  lappend res_rows [concat $row [dict get $routed($name) vias]]
  lappend cap_targets [dict get $extracted($name) cap]
  lappend res_targets [dict get $extracted($name) res]
}
set unit_cap [solve_least_squares "routed capacitance" $cap_rows $cap_targets]
set unit_res [solve_least_squares "routed resistance" $res_rows $res_targets]

# =============================================================================
# Trial estimate
# =============================================================================
# Layer values from a file when one is given, else the fitted ones
set layer_rc_file [env_or RC_COMPARE_LAYER_RC ""]
if {$layer_rc_file ne ""} {
  if {![file readable $layer_rc_file]} { error "rc_compare: $layer_rc_file is missing" }
  source $layer_rc_file
  set trial_label [file tail $layer_rc_file]
} else {
  apply_layer_rc $proposed
  set trial_label fitted
}
read_spef_nets [estimate trial] trial
set timing(trial) [timing_snapshot trial]
set delay(trial) [sample_delays]

read_spef $spef_file
set timing(extracted) [timing_snapshot extracted]
set delay(extracted) [sample_delays]

# =============================================================================
# Net data
# =============================================================================
# Every routed net, for fits outside this script
set csv [open $work_dir/nets.csv w]
set columns [list net clock pins vias]
foreach layer $metal_layers { lappend columns length_$layer }
lappend columns cap_extracted coupling_extracted res_extracted cap_platform res_platform cap_trial res_trial
foreach part $parts { lappend columns cap_$part res_$part }
puts $csv [join $columns ,]
foreach name [lsort [array names routed]] {
  if {![info exists extracted($name)] || ![info exists platform($name)] || ![info exists trial($name)]} { continue }
  set row [list $name $is_clock($name) $pin_count($name) [dict get $routed($name) vias]]
  foreach layer $metal_layers { lappend row [routed_length $name $layer] }
  foreach source {extracted platform trial} {
    lappend row [dict get [set ${source}($name)] cap]
    if {$source eq "extracted"} { lappend row [dict get $extracted($name) coupling] }
    lappend row [dict get [set ${source}($name)] res]
  }
  foreach part $parts { lappend row [share $part $name cap] [share $part $name res] }
  puts $csv [join $row ,]
}
close $csv

# =============================================================================
# Net tables
# =============================================================================
proc ratio {numerator denominator} {
  if {$denominator <= 0.0} { return "-" }
  return [format %.3f [expr {$numerator / $denominator}]]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} { return "-" }
  return [format %.3f [lindex $values [expr {$count / 2}]]]
}

# Summed capacitance, resistance to the farthest load and its wire delay,
# estimate over extraction, with the median of the net ratios
proc group_line {label names source} {
  upvar #0 $source estimate
  foreach key {length cap cap_ext res res_ext delay delay_ext} { set sum($key) 0.0 }
  set cap_ratios {}
  set res_ratios {}
  foreach name $names {
    set cap [dict get $estimate($name) cap]
    set cap_ext [dict get $::extracted($name) cap]
    set sum(length) [expr {$sum(length) + [total_length $::routed($name)]}]
    set sum(cap) [expr {$sum(cap) + $cap}]
    set sum(cap_ext) [expr {$sum(cap_ext) + $cap_ext}]
    if {$cap_ext > 0.0} { lappend cap_ratios [expr {$cap / $cap_ext}] }
    set far [dict get $::farthest $name]
    set loads [load_resistances $estimate($name,graph)]
    set res_ext [dict get [load_resistances $::extracted($name,graph)] $far]
    if {[dict exists $loads $far] && $res_ext > 0.0} {
      set res [dict get $loads $far]
      set sum(res) [expr {$sum(res) + $res}]
      set sum(res_ext) [expr {$sum(res_ext) + $res_ext}]
      lappend res_ratios [expr {$res / $res_ext}]
    }
    if {[dict exists $::delay($source) $name] && [dict exists $::delay(extracted) $name]} {
      set sum(delay) [expr {$sum(delay) + [dict get $::delay($source) $name]}]
      set sum(delay_ext) [expr {$sum(delay_ext) + [dict get $::delay(extracted) $name]}]
    }
  }
  set count [llength $names]
  return [format "%-10s %5d %7.1f %7.2f %7s %7s %7.1f %7s %7s %7.2f %7s" $label $count \
    [expr {$sum(length) / $count}] [expr {$sum(cap_ext) / $count}] \
    [ratio $sum(cap) $sum(cap_ext)] [median $cap_ratios] \
    [expr {1000.0 * $sum(res_ext) / $count}] [ratio $sum(res) $sum(res_ext)] [median $res_ratios] \
    [expr {$sum(delay_ext) / $count}] [ratio $sum(delay) $sum(delay_ext)]]
}

array set by_group {}
foreach name $compared {
  set lengths $routed($name)
  if {$is_clock($name)} {
    lappend by_group(clock) $name
  } else {
    lappend by_group([length_class [total_length $lengths]]) $name
    lappend by_group([dominant_layer $lengths]) $name
  }
}
set groups {}
foreach group [concat short medium long $metal_layers clock] {
  if {[info exists by_group($group)]} { lappend groups $group }
}

foreach source {platform trial} {
  set title [expr {$source eq "platform" ? "platform" : $trial_label}]
  note ""
  note "Estimate over extraction with $title layer values, [llength $compared] sampled nets,\
    [dict size $delay($source)] with wire delays"
  note "(C wire capacitance in fF, R to the farthest load in ohm, its wire delay in ps at the slow corner)"
  note [format "%-10s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s" group nets um "C ext" "C" "C med" \
    "R ext" "R" "R med" "d ext" "d"]
  foreach group $groups {
    note [group_line $group $by_group($group) $source]
  }
  note [group_line all $compared $source]
}

# =============================================================================
# Layer table
# =============================================================================
note ""
note "Layer values, R in kohm/um and C in fF/um ([llength $fit_nets] signal nets, $res_nets for R)"
note [format "%-6s %9s %9s %9s %9s %9s %9s %9s" layer "L est/rt" "R plat" "R routed" "R fit" \
  "C plat" "C routed" "C fit"]
foreach layer $used_layers r_routed [lrange $unit_res 0 end-1] c_routed [lrange $unit_cap 0 end-1] {
  note [format "%-6s %9.3f %9.4e %9.4e %9.4e %9.4e %9.4e %9.4e" $layer \
    [expr {$estimated_length($layer) / $wire_length($layer)}] \
    [dict get $base_rc $layer resistance] $r_routed [dict get $proposed $layer resistance] \
    [dict get $base_rc $layer capacitance] $c_routed [dict get $proposed $layer capacitance]]
}
note [format "routed fit: %.4f fF a pin, %.2f ohm a via" [lindex $unit_cap end] [expr {1000.0 * [lindex $unit_res end]}]]
set scales {}
foreach layer $used_layers factor $cap_scale { lappend scales "C $layer [format %.3f $factor]" }
foreach part $res_parts factor $res_scale { lappend scales "R $part [format %.3f $factor]" }
note "fit over the platform values: [join $scales {, }]"
note ""
note "Fitted layer values"
foreach layer $used_layers {
  note [format "set_layer_rc -layer %s -resistance %s -capacitance %s" $layer \
    [dict get $proposed $layer resistance] [dict get $proposed $layer capacitance]]
}

# =============================================================================
# Timing table
# =============================================================================
proc slack_line {key source} {
  set reference [dict get $::timing(extracted) $key]
  set estimate [dict get $::timing($source) $key]
  set worst 1e9
  set worst_ext 1e9
  set apart 0
  set count 0
  set spread 0.0
  set differences {}
  dict for {endpoint slack} $reference {
    if {$slack < $worst_ext} { set worst_ext $slack }
    if {![dict exists $estimate $endpoint]} { continue }
    set value [dict get $estimate $endpoint]
    incr count
    if {$value < $worst} { set worst $value }
    set spread [expr {$spread + abs($value - $slack)}]
    lappend differences [expr {$value - $slack}]
    if {abs($value - $slack) > $::slack_step} { incr apart }
  }
  return [list $worst $worst_ext $apart [expr {$count ? $spread / $count : 0.0}] [median $differences] $count]
}

note ""
note "Worst slack in ps, endpoints more than $slack_step ps from the extracted slack, and the mean"
note "distance and median difference (estimate less extraction) in ps"
note [format "%-6s %-6s %9s | %9s %6s %6s %6s | %9s %6s %6s %6s | %9s" corner check extracted \
  platform apart mean median trial apart mean median endpoints]
foreach scene {slow fast} {
  foreach path_delay {max min} {
    set key $scene,$path_delay
    lassign [slack_line $key platform] worst_platform worst_ext apart_platform mean_platform median_platform count
    lassign [slack_line $key trial] worst_trial - apart_trial mean_trial median_trial -
    note [format "%-6s %-6s %9.2f | %9.2f %6d %6.2f %6s | %9.2f %6d %6.2f %6s | %9d" $scene \
      [expr {$path_delay eq "max" ? "setup" : "hold"}] $worst_ext \
      $worst_platform $apart_platform $mean_platform $median_platform \
      $worst_trial $apart_trial $mean_trial $median_trial $count]
  }
}

# Endpoints near failure after routing, where an optimistic estimate leaves a
# repair undone
proc near_line {key source} {
  set reference [dict get $::timing(extracted) $key]
  set estimate [dict get $::timing($source) $key]
  set count 0
  set optimistic 0
  set most -1e9
  dict for {endpoint slack} $reference {
    if {$slack >= $::near_slack || ![dict exists $estimate $endpoint]} { continue }
    incr count
    set difference [expr {[dict get $estimate $endpoint] - $slack}]
    if {$difference > $::slack_step} { incr optimistic }
    if {$difference > $most} { set most $difference }
  }
  return [list $count $optimistic $most]
}

proc failing {key source} {
  set count 0
  dict for {endpoint slack} [dict get $::timing($source) $key] {
    if {$slack < 0.0} { incr count }
  }
  return $count
}

proc largest {value} {
  if {$value < -1e8} { return "-" }
  return [format %.2f $value]
}

note ""
note "Endpoints under $near_slack ps extracted slack, those that the estimate sees more than"
note "$slack_step ps better, the largest such difference in ps, and failing endpoints"
note [format "%-6s %-6s %9s %7s | %9s %9s %7s | %9s %9s %7s" corner check endpoints failing \
  platform largest failing trial largest failing]
foreach scene {slow fast} {
  foreach path_delay {max min} {
    set key $scene,$path_delay
    lassign [near_line $key platform] count optimistic_platform most_platform
    lassign [near_line $key trial] - optimistic_trial most_trial
    note [format "%-6s %-6s %9d %7d | %9d %9s %7d | %9d %9s %7d" $scene \
      [expr {$path_delay eq "max" ? "setup" : "hold"}] $count [failing $key extracted] \
      $optimistic_platform [largest $most_platform] [failing $key platform] \
      $optimistic_trial [largest $most_trial] [failing $key trial]]
  }
}
note ""
note "trial layer values: $trial_label"
note ""
note "Mean register clock arrival in ps (slow corner late, fast corner early)"
foreach source {extracted platform trial} {
  lassign [dict get $timing($source) latency] late early
  note [format "%-10s %8.2f %8.2f" $source $late $early]
}
close $report
