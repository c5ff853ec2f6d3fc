# ==============================================================================
# setup_paths.tcl : every setup end short of a margin, one corner and mode
# ==============================================================================

set script_name setup_paths
source [file join [file dirname [info script]] script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set libraries [readable [setting PATHS_LIBS]]
set netlist   [lindex [readable [setting PATHS_NETLIST]] 0]
set spef      [lindex [readable [setting PATHS_SPEF]] 0]
set sdc_file  [lindex [readable [setting PATHS_SDC]] 0]
set out_file  [setting PATHS_OUT]
set margin    [expr {[info exists ::env(PATHS_MARGIN)] ? $::env(PATHS_MARGIN) : 10}]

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
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ==============================================================================
# Worst path to each end short of the margin
# ==============================================================================

# A report drops the path objects of the last search, so the ends are
# collected first.
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
  lappend pairs [list [get_property $path startpoint] [get_property $path endpoint]]
}

set channel [open $out_file w]
foreach pair $pairs {
  lassign $pair start end
  with_output_to_variable text [list report_checks -path_delay max -from $start -to $end \
    -format full_clock_expanded -fields {input_pin slew cap} -digits 2]
  puts $channel $text
}
close $channel
puts "setup_paths: [llength $pairs] ends short of $margin ps"
exit 0
