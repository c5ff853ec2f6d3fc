# ==============================================================================
# hold_ends.tcl : hold slack of listed endpoints at one corner
# ==============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_ends: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Inputs
foreach lib [setting HOLD_LIBS] {
  read_liberty $lib
}
read_verilog [setting HOLD_NETLIST]
link_design bfer
read_spef [setting HOLD_SPEF]

# The port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC]
set_propagated_clock [all_clocks]

# Endpoints, one pin a line with the reference slack in ps after a tab
set ends [open [setting HOLD_ENDS]]
set out  [open [setting HOLD_OUT] w]
set missing 0
while {[gets $ends line] >= 0} {
  lassign [split $line \t] name reference
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "hold_ends: no pin $name"
    incr missing
    continue
  }
  set slack [get_property $pin slack_min]
  puts $out [format "%s\t%.2f\t%.2f\t%+.2f" $name $reference $slack [expr {$slack - $reference}]]
}
close $ends

# Worst end of the whole design
set worst [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
puts $out [format "worst\t%s\t%.2f" [get_full_name [get_property $worst endpoint]] [get_property $worst slack]]
close $out

if {$missing > 0} {
  exit 1
}
exit 0
