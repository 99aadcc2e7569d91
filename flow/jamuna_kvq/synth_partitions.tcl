# -----------------------------------------------------------------------------
# synth_partitions.tcl  Partition instances without parameter values
# -----------------------------------------------------------------------------

# read_slang hands each blackboxed partition instance the values of the
# module's parameters and loop variables. Partitions take no override, and
# the netlist reader of the later steps takes no parameters, so they are
# removed.
foreach partition $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$partition]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$partition
  }
}
