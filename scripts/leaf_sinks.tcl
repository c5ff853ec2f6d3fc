# ==============================================================================
# leaf_sinks.tcl : clock arrival at one leaf's registers, one corner
# ==============================================================================

set script_name leaf_sinks
source [file join [file dirname [info script]] script_inputs.tcl]

# Run from the project root, where the constraints' relative paths start.
set libraries   [readable [setting SINKS_LIBS]]
set netlist     [lindex [readable [setting SINKS_NETLIST]] 0]
set spef        [lindex [readable [setting SINKS_SPEF]] 0]
set constraints [lindex [readable [setting SINKS_SDC]] 0]
set leaf_name   [setting SINKS_LEAF]
set corner      [setting SINKS_CORNER]
set out_file    [setting SINKS_OUT]
set started     [clock seconds]

# A session holds one corner: with several loaded, the fast view has been
# seen to get the slow delays.
foreach library $libraries {
  if {[string match asap7sc7p5t_* [file tail $library]] && ![string match *_$corner.lib $library]} {
    fail "$library is no $corner library"
  }
}

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design bfer
  read_spef $spef
} message]} {
  fail "cannot read the design: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
  fail "cannot read $constraints: $message"
}
set_propagated_clock [all_clocks]

# Leaf and its driver
set leaf [get_nets -quiet [string map {[ \\[ ] \\]} $leaf_name]]
if {[llength $leaf] != 1} {
  fail "no net $leaf_name"
}
set driver [get_pins -quiet -of_objects $leaf -filter "direction == output"]
if {[llength $driver] != 1} {
  fail "$leaf_name has [llength $driver] drivers, not 1"
}

# Parasitics of the leaf
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "cannot read the parasitic annotation report"
}
if {[get_full_name $driver] in [lmap line [split $annotation \n] { string trim $line }]} {
  fail "$leaf_name has no parasitics in [file tail $spef]"
}

# Rising edge at each sink
# The latency is the middle of the early and the late arrival.
set rows {}
set other_loads 0
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} {
    incr other_loads
    continue
  }
  set pin_name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "$pin_name is clocked by [llength $clocks] clocks, not 1"
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    fail "no rising edge arrives at $pin_name"
  }
  lappend rows [format "%-9s %-44s %10.4f %10.4f %10.4f" [get_name $clocks] $pin_name $early $late [expr {($early + $late) / 2.0}]]
}
if {[llength $rows] == 0} {
  fail "$leaf_name clocks no register"
}

# Table of the sinks
set channel [open $out_file.new w]
puts $channel "leaf    $leaf_name"
puts $channel "corner  $corner"
puts $channel "netlist $netlist"
puts $channel "spef    $spef"
puts $channel "sinks   [llength $rows]"
puts $channel [format "%-9s %-44s %10s %10s %10s" clock pin early_ps late_ps latency_ps]
puts $channel [join [lsort -index 1 $rows] \n]
close $channel
file rename -force $out_file.new $out_file

# Run summary
set latencies [lmap row $rows { lindex $row 4 }]
puts [format "leaf_sinks: %d register clock pins and %d other loads on %s at %s, latency %.2f to %.2f ps, in %d s" \
  [llength $rows] $other_loads $leaf_name $corner \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [expr {[clock seconds] - $started}]]
exit 0
