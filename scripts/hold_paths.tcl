# ==============================================================================
# hold_paths.tcl : worst hold paths by cause, one corner and mode
# ==============================================================================

set script_name hold_paths
source [file join [file dirname [info script]] script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set libraries   [readable [setting PATHS_LIBS]]
set netlist     [lindex [readable [setting PATHS_NETLIST]] 0]
set spef        [lindex [readable [setting PATHS_SPEF]] 0]
set sdc_file    [lindex [readable [setting PATHS_SDC]] 0]
set out_dir     [setting PATHS_OUT]
set loads       [expr {[info exists ::env(PATHS_LOADS)] ? $::env(PATHS_LOADS) : ""}]
set count       [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 3}]
set margin      [expr {[info exists ::env(PATHS_MARGIN)] ? $::env(PATHS_MARGIN) : 10}]
set given       [expr {[info exists ::env(PATHS_PAIRS)] ? $::env(PATHS_PAIRS) : ""}]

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

# Nets joined where hold buffers were taken out carry an estimated wire load.
if {$loads ne ""} {
  source [lindex [readable $loads] 0]
}
file mkdir $out_dir

# ==============================================================================
# Start and end points by cause
# ==============================================================================

set header_ports [get_ports -filter "direction == input" hdr_*]
set other_ports  {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {core_clk axi_clk} && ![string match hdr_* $name]} {
    lappend other_ports $port
  }
}

set registers {}
set macros    {}
foreach cell [all_registers -cells] {
  if {[get_property $cell is_memory]} {
    lappend macros $cell
  } else {
    lappend registers $cell
  }
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $registers] || ![llength $macros] || ![llength $gates]} {
  fail "registers, macros or clock gates are missing"
}

set macro_pins  [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set gate_pins   [get_pins -of_objects $gates -filter "name == ENA || name == SE"]
set scan_pins   [get_pins -of_objects $registers -filter "name == SI"]
set data_pins   [get_pins -of_objects $registers -filter "name == D"]

# Cause: the options that select its paths
set causes [list \
  header_inputs [list -from $header_ports] \
  other_inputs  [list -from $other_ports] \
  macro_inputs  [list -from [concat $registers $macros] -to $macro_pins] \
  gate_enables  [list -from [concat $registers $macros] -to $gate_pins] \
  scan_links    [list -from $registers -to $scan_pins] \
  outputs       [list -from [concat $registers $macros] -to [all_outputs]] \
  others        [list -from [concat $registers $macros] -to $data_pins] \
  core_to_axi   [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] \
  axi_to_core   [list -from [get_clocks axi_clk] -to [get_clocks core_clk]]]

# ==============================================================================
# Worst paths and short ends of each cause
# ==============================================================================

# Each worst path is reported alone, so that the same path can be reported
# again without the derates.
set worst {}
foreach {cause options} $causes {
  set pairs {}
  foreach path [find_timing_paths -path_delay min {*}$options -group_path_count $count -endpoint_path_count 1] {
    lappend pairs [list [get_property $path startpoint] [get_property $path endpoint]]
  }
  dict set worst $cause $pairs

  with_output_to_variable text [list report_checks -path_delay min {*}$options -group_path_count 100000 \
    -endpoint_path_count 1 -format end -slack_max $margin -digits 2]
  set channel [open $out_dir/$cause.short w]
  puts $channel $text
  close $channel
  puts "hold_paths: $cause done"
}

proc report_pairs {pairs file} {
  set channel [open $file w]
  foreach pair $pairs {
    lassign $pair start end
    with_output_to_variable text [list report_checks -path_delay min -from $start -to $end \
      -format full_clock_expanded -fields {input_pin slew cap} -digits 2]
    puts $channel $text
  }
  close $channel
}

dict for {cause pairs} $worst {
  report_pairs $pairs $out_dir/$cause.rpt
}

# Pairs of this session for another, and the pairs another session gave
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "no pin or port $name"
  }
  return $pin
}

set channel [open $out_dir/pairs.tsv w]
dict for {cause pairs} $worst {
  foreach pair $pairs {
    puts $channel [join [list $cause [get_full_name [lindex $pair 0]] [get_full_name [lindex $pair 1]]] \t]
  }
}
close $channel

if {$given ne ""} {
  set paired {}
  set channel [open [lindex [readable $given] 0]]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] cause start end
    dict lappend paired $cause [list [pin_or_port $start] [pin_or_port $end]]
  }
  close $channel
  dict for {cause pairs} $paired {
    report_pairs $pairs $out_dir/$cause.paired.rpt
  }
}

# Reference registers of the port budgets
set channel [open $out_dir/references.tsv w]
foreach clock {core_clk axi_clk} {
  set options [at_mean_arrival $clock]
  set at [lsearch $options -reference_pin]
  if {$at < 0} {
    fail "the port budgets of $clock have no reference register"
  }
  set pin [lindex $options [expr {$at + 1}]]
  puts $channel [format "%s\t%s\t%.3f\t%.3f" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $channel

# Hold slack at every register, macro and clock gate input
set channel [open $out_dir/ends.tsv w]
foreach {kind pins} [list scan $scan_pins data $data_pins macro $macro_pins gate $gate_pins] {
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts $channel [format "%s\t%s\t%.3f" $kind [get_full_name $pin] $slack]
    }
  }
}
close $channel

# ==============================================================================
# The same paths without the derates
# ==============================================================================

unset_timing_derate
dict for {cause pairs} $worst {
  report_pairs $pairs $out_dir/$cause.nominal.rpt
}
exit 0
