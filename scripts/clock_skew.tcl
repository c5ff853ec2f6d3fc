# ==============================================================================
# clock_skew.tcl : clock skew, insertion and port register spread
# ==============================================================================

proc fail {message} {
  puts stderr "clock_skew: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  return $files
}

# ==============================================================================
# Inputs
# ==============================================================================

# Times are in the Liberty unit, ps, and the SDC is read from the project
# root, where its relative paths start.
set lefs        [readable [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]]
set libraries   [readable [setting SLOW_LIB_FILES]]
set def_file    [lindex [readable [setting FLOW_DEF]] 0]
set sdc_file    [lindex [readable [setting SKEW_SDC]] 0]
set report_file [setting SKEW_REPORT]

if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_def $def_file
} message]} {
  fail "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$def_file holds no placed design"
}

# The port budgets count from the mean arrival once the tree is built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  fail "$sdc_file defines no clock"
}

# Parasitics: a given SPEF, else extraction of a routed layout, else
# estimates from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  if {[catch {read_spef [lindex [readable $::env(SKEW_SPEF)] 0]} message]} {
    fail "cannot read $::env(SKEW_SPEF): $message"
  }
  set parasitics "SPEF [file tail $::env(SKEW_SPEF)]"
} elseif {$routed} {
  # Timing sees extracted parasitics only once they are read back as SPEF
  set spef [file rootname $report_file].spef
  if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [lindex [readable [setting RCX_RULES]] 0]
    write_spef $spef
    read_spef $spef
  } message]} {
    fail "extraction failed: $message"
  }
  set parasitics "extracted"
} else {
  source [lindex [readable [setting SET_RC_TCL]] 0]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ==============================================================================
# Latency of each register clock pin
# ==============================================================================

proc is_block {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Clock gates and macros are no sinks of the tree for the mean
proc sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [is_block $cell]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

# Middle of the early and the late arrival of the rising edge
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return {}
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set clocks [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set pins [dict create]
  foreach pin [sinks $clock] {
    set times [latency $pin]
    if {$times eq {}} {
      fail "no arrival at [get_full_name $pin]"
    }
    dict set pins [get_full_name $pin] $times
  }
  if {[dict size $pins] == 0} {
    fail "$name reaches no register"
  }
  dict set clocks $name [dict create period $period pins $pins]
}

# ==============================================================================
# Port and crossing registers
# ==============================================================================

proc register_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# Registers that capture from the ports of an interface, or launch to them
proc port_registers {ports} {
  set found {}
  set inputs  [get_ports -quiet -filter "direction == input"  $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      lappend found [register_of $pin]
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      lappend found [register_of $pin]
    }
  }
  return [lsort -unique $found]
}

set interfaces {
  header      {hdr_*}
  east        {rep_* disp_*}
  axi         {s_axi_*}
  reset       {core_rst_n axi_rst_n}
}

# ==============================================================================
# Report
# ==============================================================================

set out [open $report_file w]
puts $out "Clock latency at register clock pins, ps, [file tail $def_file] with [file tail $sdc_file], $parasitics"
puts $out "Latency is the middle of the early and the late arrival of the rising edge."
puts $out ""
puts $out [format "%-9s %6s %8s %8s %8s %8s %10s" clock sinks earliest latest mean skew late-early]

set means [dict create]
dict for {name entry} $clocks {
  set middles {}
  set earliest {}
  set latest   {}
  dict for {pin times} [dict get $entry pins] {
    lassign $times early late middle
    lappend middles  $middle
    lappend earliest $early
    lappend latest   $late
  }
  set average [mean $middles]
  dict set means $name $average
  puts $out [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $name [llength $middles] \
    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $average \
    [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] \
    [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]]
}

# Offsets of the port registers from the mean of their clock
puts $out ""
puts $out "Port registers against the mean arrival of their clock"
puts $out [format "%-9s %-9s %9s %9s %9s %9s %8s" interface clock registers "mean off" lowest highest "limit"]
dict for {interface ports} $interfaces {
  set by_clock [dict create]
  foreach register [port_registers $ports] {
    dict for {name entry} $clocks {
      set pin "$register/CLK"
      if {[dict exists $entry pins $pin]} {
        dict lappend by_clock $name [expr {[lindex [dict get $entry pins $pin] 2] - [dict get $means $name]}]
      }
    }
  }
  dict for {name offsets} $by_clock {
    set limit [expr {max(0.05 * [dict get $clocks $name period], 30.0)}]
    puts $out [format "%-9s %-9s %9d %9.1f %9.1f %9.1f %8.1f" $interface $name [llength $offsets] \
      [mean $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $limit]
  }
}

# Registers where the two clocks meet
puts $out ""
puts $out "Registers that capture from the other clock"
puts $out [format "%-9s %-9s %9s %9s %9s" from to registers "mean" "own mean"]
dict for {from from_entry} $clocks {
  set launch {}
  foreach pin [dict keys [dict get $from_entry pins]] {
    lappend launch {*}[get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction == output"]
  }
  set endpoints [get_fanout -from $launch -endpoints_only -flat]
  dict for {to to_entry} $clocks {
    if {$to eq $from} {
      continue
    }
    set middles {}
    foreach pin $endpoints {
      set clock_pin "[register_of $pin]/CLK"
      if {[dict exists $to_entry pins $clock_pin]} {
        lappend middles [lindex [dict get $to_entry pins $clock_pin] 2]
      }
    }
    set middles [lsort -unique $middles]
    if {[llength $middles] > 0} {
      puts $out [format "%-9s %-9s %9d %9.1f %9.1f" $from $to [llength $middles] [mean $middles] [dict get $means $to]]
    }
  }
}

# Macro clock pins against the mean of their clock
puts $out ""
puts $out "Macro clock pins against the mean arrival of their clock"
puts $out [format "%-20s %-9s %6s %9s %9s" master clock macros lowest highest]
set macro_offsets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/clk"]
  set times [latency $pin]
  if {$times eq {}} {
    fail "no clock arrives at [$inst getName]/clk"
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    dict lappend macro_offsets "[[$inst getMaster] getName] $name" [expr {[lindex $times 2] - [dict get $means $name]}]
  }
}
dict for {key offsets} $macro_offsets {
  lassign $key master name
  puts $out [format "%-20s %-9s %6d %9.1f %9.1f" $master $name [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
close $out

puts "clock_skew: written to $report_file"
exit 0
