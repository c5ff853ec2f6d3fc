# ==============================================================================
# register_arrivals.tcl : clock arrival at each register, one corner
# ==============================================================================

set script_name register_arrivals
source [file join [file dirname [info script]] script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

# Run from the project root, where the constraints' relative paths start.
set libraries   [readable [setting ARRIVAL_LIBS]]
set netlist     [lindex [readable [setting ARRIVAL_NETLIST]] 0]
set spef        [lindex [readable [setting ARRIVAL_SPEF]] 0]
set constraints [lindex [readable [setting ARRIVAL_SDC]] 0]
set out_file    [setting ARRIVAL_OUT]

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

# ==============================================================================
# Arrivals
# ==============================================================================

# The early and late rising edge. Macros and clock gates are not sinks of
# the register tree.
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      fail "no rising $name edge arrives at [get_full_name $pin]"
    }
    lappend rows [format "%s %s %.4f %.4f" $name [get_full_name $pin] $early $late]
    incr count
  }
  if {$count == 0} {
    fail "no register is clocked by $name"
  }
  puts "register_arrivals: $count registers on $name"
}

# The reference register from which the constraints' port budgets count in
# this session of one corner, chosen as in sign-off's sessions of one corner.
set references 0
if {![array exists ::clock_arrival::chosen]} {
  fail "$constraints chose no reference register"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  if {![regexp {^([^,]+),(.+)$} $key -> name label]} {
    fail "cannot read the chosen reference '$key'"
  }
  lappend rows [format "reference %s %s" $name $label]
  puts "register_arrivals: $name budgets count from $label"
  incr references
}
if {$references != [llength [all_clocks]]} {
  fail "$constraints chose $references reference registers for [llength [all_clocks]] clocks"
}

set channel [open $out_file.new w]
puts $channel [join $rows \n]
close $channel
file rename -force $out_file.new $out_file
exit 0
