# ==============================================================================
# handoff_timing.tcl : worst slack of the hand-off views at one corner
# ==============================================================================

set script_name handoff_timing
source [file join [file dirname [info script]] script_inputs.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set libraries   [readable [setting TIMING_LIBS]]
set netlist     [lindex [readable [setting TIMING_NETLIST]] 0]
set spef        [lindex [readable [setting TIMING_SPEF]] 0]
set sdc_file    [lindex [readable [setting TIMING_SDC]] 0]
set corner      [setting TIMING_CORNER]
set mode        [setting TIMING_MODE]
set result_file [setting TIMING_OUT]
set slew_limit  [setting TIMING_CLOCK_SLEW_PS]

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design bfer
} message]} {
  fail "cannot read the design: $message"
}

if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
if {[llength [all_clocks]] != 2} {
  fail "$sdc_file defines [llength [all_clocks]] clocks, not 2"
}

# Sign-off times recovery, removal and gated clock checks as well.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ==============================================================================
# Parasitics
# ==============================================================================

# Outputs left open, such as unused macro read bits, count as unannotated
# drivers without a net to annotate; only drivers with loads are counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "cannot read the parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]] > 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    fail "cannot find $name of the parasitic annotation report"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    puts "handoff_timing: no parasitics at $name"
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded drivers have no parasitics from [file tail $spef]"
}

# ==============================================================================
# Slack
# ==============================================================================

set report_file [file rootname $result_file].rpt
set setup [worst_slack -max]
set hold  [worst_slack -min]
if {$setup eq "" || $hold eq "" || abs($setup) > 1e20 || abs($hold) > 1e20} {
  fail "no constrained path in $mode at $corner"
}
proc worst_end {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  return [get_full_name [get_property [lindex $paths 0] endpoint]]
}
set setup_end [worst_end max]
set hold_end  [worst_end min]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 > $report_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 >> $report_file

# ==============================================================================
# Clock slew on both clock networks
# ==============================================================================

proc worst_slew {object name} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $object $property]
    if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
      fail "no slew at $name"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc port_net {port} {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net in {"" NULL} || $name ni [get_full_name [get_ports -quiet -of_objects $net]]} {
    fail "cannot find the net of the port $name"
  }
  return $net
}

# Every pin of a clock network, by name, with its kind and object, traced net
# by net from the clock port through buffers, inverters and clock gates to
# the register and macro clock pins. The clock reaching any other cell stops
# the check, since its pins would be left unmeasured.
proc clock_network {clock} {
  set name [get_name $clock]
  set pins [dict create]
  set nets {}
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    if {[llength [get_ports -quiet $source_name]] == 0} {
      fail "$name starts at $source_name, which is no port"
    }
    set port [get_ports $source_name]
    dict set pins $source_name [list port $port]
    lappend nets [port_net $port]
  }
  if {[dict size $pins] == 0} {
    fail "$name has no source port"
  }

  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $pins $load_name]} {
        continue
      }
      set cell [get_cells -of_objects $load]
      if {[get_property $load is_register_clock]} {
        dict set pins $load_name [list [expr {[get_property $cell is_memory] ? "macro" : "register"}] $load]
        continue
      }
      set library_cell [get_lib_cells -of_objects $cell]
      if {[get_property $cell is_clock_gate]} {
        set kind gate
      } elseif {[get_property $library_cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $library_cell is_inverter]} {
        set kind inverter
      } else {
        fail "$name reaches $load_name of a [get_name $library_cell], which is no buffer, inverter, clock gate or register"
      }
      dict set pins $load_name [list "$kind input" $load]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict set pins [get_full_name $output] [list "$kind output" $output]
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend nets $next
        }
      }
    }
  }

  set sinks 0
  dict for {pin entry} $pins {
    if {[lindex $entry 0] in {register macro}} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    fail "$name reaches no register or macro clock pin"
  }
  return $pins
}

# The timer's own view of the networks must agree with the trace: a pin that
# the clock reaches as a clock, yet the trace missed, would go unmeasured.
set reached [dict create]
foreach pin [get_pins -hierarchical *] {
  foreach clock [get_property $pin clocks] {
    dict lappend reached [get_name $clock] [get_full_name $pin]
  }
}

set kinds {port {buffer input} {buffer output} {inverter input} {inverter output}
           {gate input} {gate output} register macro}
set slew_lines [list [format "%-9s %-16s %7s %9s  %s" clock kind pins "worst ps" pin]]
set slew_worst {}
set over {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [clock_network $clock]

  set missed {}
  foreach pin [expr {[dict exists $reached $name] ? [dict get $reached $name] : {}}] {
    if {![dict exists $pins $pin]} {
      lappend missed $pin
    }
  }
  if {[llength $missed] > 0} {
    fail "[llength $missed] pins of $name lie off its traced network: [join [lrange $missed 0 4] {, }]"
  }

  set measured {}
  dict for {pin entry} $pins {
    lassign $entry kind object
    set slew [worst_slew $object $pin]
    lappend measured [list $pin $kind $slew]
    if {$slew > $slew_limit} {
      lappend over [list $pin $slew]
    }
  }
  set measured [lsort -real -decreasing -index 2 $measured]

  foreach kind $kinds {
    set rows [lsearch -all -inline -exact -index 1 $measured $kind]
    if {[llength $rows] == 0} {
      continue
    }
    lassign [lindex $rows 0] pin - slew
    lappend slew_lines [format "%-9s %-16s %7d %9.2f  %s" $name $kind [llength $rows] $slew $pin]
  }
  lassign [lindex $measured 0] worst_pin - worst_slew
  lappend slew_lines [format "%-9s %-16s %7d %9.2f  %s" $name all [llength $measured] $worst_slew $worst_pin]
  lappend slew_worst $name $worst_pin $worst_slew

  lappend slew_lines "" "Slowest transitions of $name"
  foreach row [lrange $measured 0 9] {
    lassign $row pin kind slew
    lappend slew_lines [format "  %9.2f  %-16s %s" $slew $kind $pin]
  }
  lappend slew_lines ""
  puts [format "handoff_timing: %s at %s, %d clock pins, worst slew %.2f ps at %s" \
    $name $corner [llength $measured] $worst_slew $worst_pin]
}

set out [open [file rootname $result_file].clocks w]
puts $out "Clock slew at every pin of the clock networks, $corner, limit $slew_limit ps"
puts $out ""
puts $out [join $slew_lines \n]
close $out

if {[llength $over] > 0} {
  set over [lsort -real -decreasing -index 1 $over]
  foreach row [lrange $over 0 9] {
    puts [format "handoff_timing: clock slew %.2f ps at %s" [lindex $row 1] [lindex $row 0]]
  }
  fail [format "%d clock pins over %s ps at %s, worst %.2f ps at %s" \
    [llength $over] $slew_limit $corner [lindex $over 0 1] [lindex $over 0 0]]
}

# ==============================================================================
# Reference pins of the port budgets
# ==============================================================================

set channel [open $sdc_file]
set references [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $channel
if {[dict size $references] != 2} {
  fail "$sdc_file has reference pins for [dict size $references] clocks, not 2"
}

set arrivals {}
dict for {clock pin} $references {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late  [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    fail "no rising $clock edge arrives at the reference pin $pin"
  }
  lappend arrivals $clock $early $late
}

# ==============================================================================
# Port slack
# ==============================================================================

set rows [lmap row [port_rows] { format_row $row }]
set out [open [file rootname $result_file].ports w]
puts $out [join [lsort $rows] \n]
close $out

# ==============================================================================
# Figures
# ==============================================================================

# Written last, so that a stopped run leaves no figures behind.
set out [open $result_file.new w]
puts $out [format "%-28s %s" mode $mode]
puts $out [format "%-28s %s" corner $corner]
puts $out [format "%-28s %.2f" setup_slack_ps $setup]
puts $out [format "%-28s %.2f" hold_slack_ps $hold]
puts $out [format "%-28s %s" setup_end $setup_end]
puts $out [format "%-28s %s" hold_end $hold_end]
set clock_slew [tcl::mathfunc::max {*}[lmap {clock pin slew} $slew_worst { set slew }]]
foreach {clock pin slew} $slew_worst {
  puts $out [format "%-28s %.2f" clock_slew_${clock}_ps $slew]
  puts $out [format "%-28s %s" clock_slew_${clock}_pin $pin]
  if {$slew == $clock_slew} {
    set clock_slew_pin $pin
  }
}
puts $out [format "%-28s %.2f" clock_slew_ps $clock_slew]
puts $out [format "%-28s %s" clock_slew_pin $clock_slew_pin]
foreach {clock early late} $arrivals {
  puts $out [format "%-28s %.2f" reference_${clock}_early_ps $early]
  puts $out [format "%-28s %.2f" reference_${clock}_late_ps $late]
}
close $out
file rename -force $result_file.new $result_file

puts [format "handoff_timing: %s at %s, setup %.2f ps, hold %.2f ps" $mode $corner $setup $hold]
exit 0
