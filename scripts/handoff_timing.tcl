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
# Clock slew at the sinks
# ==============================================================================

set clock_slew 0.0
set clock_slew_pin ""
foreach pin [all_registers -clock_pins] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {![string is double -strict $slew] || $slew > 1e6} {
      fail "no slew at [get_full_name $pin]"
    }
    if {$slew > $clock_slew} {
      set clock_slew $slew
      set clock_slew_pin [get_full_name $pin]
    }
  }
}
if {$clock_slew_pin eq ""} {
  fail "no register clock pin has a slew"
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
