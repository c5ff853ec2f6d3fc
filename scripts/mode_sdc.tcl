# ==============================================================================
# mode_sdc.tcl : one mode's constraints written after the clock tree
# ==============================================================================

set script_name mode_sdc
source [file join [file dirname [info script]] script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

# Run from the project root, where the constraints' relative paths start.
set slow_libraries [readable [setting SLOW_LIB_FILES]]
set fast_libraries [readable [setting FAST_LIB_FILES]]
set stage_db       [lindex [readable [setting MODE_DB]] 0]
set spef_file      [lindex [readable [setting MODE_SPEF]] 0]
set arrival_files  [readable [setting MODE_ARRIVALS]]
set constraints    [lindex [readable [setting MODE_CONSTRAINTS]] 0]
set sdc_file       [setting MODE_SDC]
set mode           [string map {bfer_ {} 1g5_ {1.5 GHz }} [file rootname [file tail $sdc_file]]]

# Both corners are loaded, since the constraints are written for both.
define_corners slow fast
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}
read_db $stage_db
if {[llength [all_clocks]] > 0} {
  fail "$stage_db brings clocks of its own"
}

foreach corner {slow fast} {
  if {[catch {read_spef -corner $corner $spef_file} message]} {
    fail "cannot read $spef_file: $message"
  }
}

# ==============================================================================
# Constraints of the mode
# ==============================================================================

# Without the flag the port budgets count from the ideal clock edge.
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
  fail "cannot read $constraints: $message"
}
set_propagated_clock [all_clocks]

set raw_file $sdc_file.raw
file mkdir [file dirname $sdc_file]
write_sdc -digits 4 $raw_file

# The writer leaves the units out, and its numbers are in those of the
# session.
with_output_to_variable units {report_units}
if {![regexp {time 1(\w+)} $units -> time_unit] || ![regexp {capacitance 1(\w+)} $units -> load_unit]} {
  fail "cannot read the session's units"
}

# ==============================================================================
# Clean copy
# ==============================================================================

# The writer's own header names the tool and the library paths, and with two
# corners loaded each macro derate comes twice; both are dropped. The writer
# also names the slow library in every set_driving_cell, which a session at
# the fast corner cannot find, so the cell is left to be found by name.
set channel [open $raw_file]
set lines [split [read -nonewline $channel] \n]
close $channel

set kept {}
set seen [dict create]
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line] || $line eq "# Created by write_sdc"} {
    continue
  }
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend kept $line
}
while {[llength $kept] > 0 && [string match "####*" [lindex $kept 0]]} {
  set kept [lrange $kept 1 end]
}

# ==============================================================================
# Reference pins
# ==============================================================================

# A session of both corners mixes their clock latencies, so the reference pin
# is chosen from arrivals timed one corner a session. Each such session also
# names the register from which the constraints' budget procedure counts
# when it sees that corner alone, as sign-off's sessions do. One pin must
# serve both corners here, so the one chosen is the register whose early and
# late edges lie nearest those of each corner's own reference: its largest
# distance from them, over both edges and the corners, is least. Choosing
# the register nearest the mean instead left the views' shift-mode setup
# 2.5 ps off sign-off's (record R16).
set arrivals [dict create]
set signoff_references [dict create]
foreach arrival_file $arrival_files {
  set channel [open $arrival_file]
  set times [dict create]
  set chosen [dict create]
  foreach line [split [read -nonewline $channel] \n] {
    if {[llength $line] == 3 && [lindex $line 0] eq "reference"} {
      dict set chosen [lindex $line 1] [lindex $line 2]
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      fail "cannot read '$line' of $arrival_file"
    }
    dict set times [lindex $line 0] [lindex $line 1] [lrange $line 2 3]
  }
  close $channel
  if {[dict size $times] == 0} {
    fail "$arrival_file holds no arrivals"
  }
  dict for {clock pins} $times {
    if {![dict exists $chosen $clock]} {
      fail "$arrival_file names no reference register of $clock"
    }
    set reference [dict get $chosen $clock]
    if {![dict exists $pins $reference]} {
      fail "$arrival_file has no arrival at the reference $reference"
    }
    dict lappend signoff_references $clock $reference
  }
  dict set arrivals $arrival_file [list $times $chosen]
}

set distances [dict create]
dict for {arrival_file timed} $arrivals {
  lassign $timed times chosen
  dict for {clock pins} $times {
    lassign [dict get $pins [dict get $chosen $clock]] reference_early reference_late
    dict for {pin edges} $pins {
      lassign $edges early late
      set gap [expr {max(abs($early - $reference_early), abs($late - $reference_late))}]
      set gaps [expr {[dict exists $distances $clock $pin] ? [dict get $distances $clock $pin] : {}}]
      dict set distances $clock $pin [linsert $gaps end $gap]
    }
  }
}

set references [dict create]
dict for {clock pins} $distances {
  set best ""
  dict for {pin gaps} $pins {
    if {[llength $gaps] != [llength $arrival_files]} {
      continue
    }
    set gap [tcl::mathfunc::max {*}$gaps]
    if {$best eq "" || $gap < [lindex $best 1] || ($gap == [lindex $best 1] && $pin < [lindex $best 0])} {
      set best [list $pin $gap]
    }
  }
  if {$best eq ""} {
    fail "no register of $clock is timed at every corner"
  }
  dict set references $clock [lindex $best 0]
  puts [format "mode_sdc: %s reference %s, at most %.2f ps from the edges of the corners' own references %s" \
    $clock {*}$best [join [dict get $signoff_references $clock] {, }]]
}

set moved {}
foreach line $kept {
  if {[regexp {^(set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{)[^\}]+(\}\].*)$} $line -> head clock tail]} {
    if {![dict exists $references $clock]} {
      fail "no arrivals of $clock"
    }
    set line "$head[dict get $references $clock]$tail"
  }
  lappend moved $line
}
set kept $moved

# ==============================================================================
# Checks of the written file
# ==============================================================================

proc count {lines pattern} {
  return [llength [lsearch -all -regexp $lines $pattern]]
}

foreach {pattern what} {
  {^create_clock .*-name core_clk }                  "the core_clk clock"
  {^create_clock .*-name axi_clk }                   "the axi_clk clock"
  {^set_propagated_clock .*core_clk}                 "a propagated core_clk"
  {^set_propagated_clock .*axi_clk}                  "a propagated axi_clk"
  {^set_timing_derate .*-early}                      "an early derate"
  {^set_timing_derate .*-late.* -clock}              "the late clock cell derate"
  {^set_timing_derate .*-late.* -data}               "the late data cell derate"
  {^set_timing_derate .*-net_delay .*-late}          "the late net derate"
  {^set_timing_derate .*get_lib_cells .*fakeram}     "the macro derates"
  {^set_max_transition .* \[current_design\]}        "the design slew limit"
  {^set_max_transition -clock_path}                  "the clock slew limit"
  {^current_design bfer$}                            "the design"
  {^set_case_analysis .*scan_en}                     "the scan_en case"
  {^set_input_delay .*-reference_pin}                "input budgets at the mean arrival"
  {^set_output_delay .*-reference_pin}               "output budgets at the mean arrival"
} {
  if {[count $kept $pattern] == 0} {
    fail "$raw_file lacks $what"
  }
}
foreach {pattern what} {
  {^\s*source\M}                      "a sourced file"
  {\m(mean_clock|at_mean)_arrival\M}  "an arrival procedure"
  { -library }                         "a library name"
  {_SS_eol|_FF_nldm}                   "a corner library"
} {
  if {[count $kept $pattern] > 0} {
    fail "$raw_file still holds $what"
  }
}
set budgets [count $kept {^set_(input|output)_delay }]
set referenced [count $kept {^set_(input|output)_delay .*-reference_pin}]
if {$referenced != $budgets} {
  fail "[expr {$budgets - $referenced}] of $budgets port delays in $raw_file count from the ideal clock edge"
}

# ==============================================================================
# Hand-off file
# ==============================================================================

set rule [string repeat = 78]
set out [open $sdc_file w]
puts $out "# $rule"
puts $out "# [file tail $sdc_file] : $mode constraints after the clock tree"
puts $out "# $rule"
puts $out ""
puts $out "# Generated by scripts/mode_sdc.tcl from $constraints"
puts $out "# and the clock tree stage; remake it rather than edit it. Port delays"
puts $out "# count from the clock at the reference pin, the register whose arrival"
puts $out "# is nearest the mean of its clock at both corners, each timed alone."
puts $out ""
foreach line $kept {
  puts $out $line
  if {$line eq "current_design bfer"} {
    puts $out "set_units -time $time_unit -capacitance $load_unit"
  }
}
close $out
file delete $raw_file

puts "mode_sdc: $sdc_file, $budgets port delays, [count $kept {^set_timing_derate }] derates"
exit 0
