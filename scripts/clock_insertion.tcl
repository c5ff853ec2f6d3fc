# ==============================================================================
# clock_insertion.tcl : clock insertion delay at one corner
# ==============================================================================

set script_name clock_insertion
source [file join [file dirname [info script]] script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set libraries [readable [setting INSERTION_LIBS]]
set netlist   [lindex [readable [setting INSERTION_NETLIST]] 0]
set spef      [lindex [readable [setting INSERTION_SPEF]] 0]
set sdc       [lindex [readable [setting INSERTION_SDC]] 0]
set corner    [setting INSERTION_CORNER]
set out_file  [setting INSERTION_OUT]

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design bfer
  read_spef $spef
  read_sdc $sdc
} message]} {
  fail "cannot load the design: $message"
}
if {[llength [all_clocks]] != 2} {
  fail "$sdc defines [llength [all_clocks]] clocks, not 2"
}

# ==============================================================================
# Arrivals at the clock pins
# ==============================================================================

proc summary {values} {
  set total [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Early and late arrival of the rising edge at each pin, by sink kind
proc arrivals {clock} {
  set period [get_property $clock period]
  set found [dict create register {} macro {}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "$name is reached by [llength $clocks] clocks"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
      if {![string is double -strict $time] || $time < 0 || $time > $period} {
        fail "no arrival of [get_name $clock] at $name"
      }
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      set kind macro
    } else {
      set kind register
    }
    dict lappend found $kind [list $early $late]
  }
  return $found
}

# ==============================================================================
# Report
# ==============================================================================

set lines {}
lappend lines "corner $corner, [file tail $netlist], [file tail $spef], [file tail $sdc]"
lappend lines "Arrival of the rising edge at the clock pins, ps, counted from the clock port"
lappend lines ""
lappend lines [format "%-9s %-8s %6s  %7s %7s %7s  %7s %7s %7s  %7s" \
  clock sinks count "early" "" "" "late" "" "" "middle"]
lappend lines [format "%-9s %-8s %6s  %7s %7s %7s  %7s %7s %7s  %7s" \
  "" "" "" min mean max min mean max mean]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set found [arrivals $clock]
  if {[llength [dict get $found register]] == 0} {
    fail "$name has no register arrivals"
  }
  foreach kind {register macro} {
    set pairs [dict get $found $kind]
    if {[llength $pairs] == 0} {
      lappend lines [format "%-9s %-8s %6d" $name $kind 0]
      continue
    }
    lassign [summary [lmap pair $pairs {lindex $pair 0}]] early_min early_mean early_max
    lassign [summary [lmap pair $pairs {lindex $pair 1}]] late_min late_mean late_max
    lappend lines [format "%-9s %-8s %6d  %7.1f %7.1f %7.1f  %7.1f %7.1f %7.1f  %7.1f" \
      $name $kind [llength $pairs] $early_min $early_mean $early_max \
      $late_min $late_mean $late_max [expr {($early_mean + $late_mean) / 2}]]
  }
}

set channel [open $out_file.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $out_file.new $out_file
puts [join $lines \n]
exit 0
