# ==============================================================================
# eco_paths.tcl : worst paths through the pins that an ECO touches
# ==============================================================================

set script_name eco_paths
source [file join [file dirname [info script]] script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set libraries [readable [setting ECO_PATH_LIBS]]
set netlist   [lindex [readable [setting ECO_PATH_NETLIST]] 0]
set spef      [lindex [readable [setting ECO_PATH_SPEF]] 0]
set sdc_file  [lindex [readable [setting ECO_PATH_SDC]] 0]
set out_file  [setting ECO_PATH_OUT]
set delay     [setting ECO_PATH_DELAY]
set ends      [setting ECO_PATH_ENDS]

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
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# ==============================================================================
# Worst path of each entry
# ==============================================================================

# Each entry is a label, a direction (to, from or through) and a pin name.
set channel [open $out_file w]
set summary {}
foreach {label direction pin_name} $ends {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    fail "$label: $pin_name matches [llength $pins] pins"
  }
  set paths [find_timing_paths -path_delay $delay -$direction $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "$label: no timed path $direction $pin_name"
  }
  set path  [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  lappend summary [format "%-24s %-8s %8.1f  %s -> %s" $label $direction $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  with_output_to_variable text [list report_checks -path_delay $delay -$direction $pins \
    -format full_clock_expanded -fields {input_pin slew cap} -digits 1]
  puts $channel "# $label"
  puts $channel $text
}
close $channel

puts [format "%-24s %-8s %8s  %s" entry through "slack ps" "start -> end"]
foreach line $summary {
  puts $line
}
exit 0
