# ==============================================================================
# hold_setup.tcl : setup slack through the hold buffers, one corner
# ==============================================================================

set script_name hold_setup
source [file join [file dirname [info script]] script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set libraries [readable [setting SETUP_LIBS]]
set netlist   [lindex [readable [setting SETUP_NETLIST]] 0]
set spef      [lindex [readable [setting SETUP_SPEF]] 0]
set sdc_file  [lindex [readable [setting SETUP_SDC]] 0]
set out_dir   [setting SETUP_OUT]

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
file mkdir $out_dir

# ==============================================================================
# Slack at each hold buffer
# ==============================================================================

set outputs [get_pins -quiet hold*/Y]
if {![llength $outputs]} {
  fail "$netlist has no hold buffer outputs"
}
set channel [open $out_dir/hold_setup.tsv w]
foreach pin $outputs {
  puts $channel [format "%s\t%.3f" [get_full_name $pin] [get_property $pin slack_max]]
}
close $channel

# ==============================================================================
# Worst paths, overall and through hold buffers
# ==============================================================================

with_output_to_variable text [list report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 2]
set channel [open $out_dir/worst_setup.rpt w]
puts $channel $text
close $channel

with_output_to_variable text [list report_checks -path_delay max -through $outputs -group_path_count 3 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 2]
set channel [open $out_dir/hold_setup.rpt w]
puts $channel $text
close $channel
exit 0
