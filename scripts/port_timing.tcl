# ==============================================================================
# port_timing.tcl : port slack by arc and budgets at a top
# ==============================================================================

# ==============================================================================
# Port slack by arc
# ==============================================================================

# Setup and hold slack of a port for a rising and a falling transition at
# it, or - where no path is timed. A port without a timed path, such as an
# unused header bit, still gets slack properties from arrivals against no
# required time, some of them positive. Where any property is in doubt, all
# four are taken from path searches instead.
proc port_slacks {port} {
  set slacks {}
  set doubtful 0
  foreach side {max min} {
    foreach transition {rise fall} {
      set slack [get_property $port slack_${side}_$transition]
      if {![string is double -strict $slack] || $slack < 0 || $slack > 1e6} {
        set doubtful 1
      }
      lappend slacks $slack
    }
  }
  if {!$doubtful} {
    return $slacks
  }

  set way [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  set slacks {}
  foreach side {max min} {
    if {[llength [find_timing_paths -$way $port -path_delay $side -group_path_count 1]] == 0} {
      lappend slacks - -
      continue
    }
    foreach transition {rise fall} {
      set paths [find_timing_paths -${transition}_$way $port -path_delay $side -group_path_count 1]
      lappend slacks [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "-"}]
    }
  }
  return $slacks
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names {*}[get_full_name [get_property $clock sources]]
  }
  return $names
}

# One row a port: name, direction, then setup and hold slack for a rising and
# a falling transition at the port, or - where no path is timed
proc port_rows {} {
  set skipped [clock_ports]
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $skipped} {
      continue
    }
    lappend rows [list $name $direction {*}[port_slacks $port]]
  }
  return $rows
}

proc format_row {row} {
  set slacks {}
  foreach slack [lrange $row 2 end] {
    if {$slack ne "-"} {
      set slack [format %.2f $slack]
    }
    lappend slacks $slack
  }
  return [format "%-24s %-6s %10s %10s %10s %10s" {*}[lrange $row 0 1] {*}$slacks]
}

# Rows written by format_row, by port name
proc read_rows {file} {
  set rows [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      fail "cannot read '$line' of $file"
    }
    dict set rows [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  if {[dict size $rows] == 0} {
    fail "$file holds no port"
  }
  return $rows
}

# ==============================================================================
# Block budgets at a top
# ==============================================================================

proc read_figures {figures_file corner} {
  set channel [open $figures_file]
  set figures [dict create]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $channel
  if {![dict exists $figures corner] || [dict get $figures corner] ne $corner} {
    fail "$figures_file holds no figures of $corner"
  }
  return $figures
}

# The block budgets count from the clock at its reference pin inside the
# block: the late arrival for setup, the early one for hold. The model's
# arcs count from its clock pin, so each port delay takes that arrival on.
# The block's derates stay on at the top, since the model's clock-to-output
# arcs are written without them while its port checks already hold them.
# The macro derates name cells that the top does not have.
proc apply_block_constraints {sdc_file figures} {
  set channel [open $sdc_file]
  set lines [split [read $channel] \n]
  close $channel

  set moved 0
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    regexp {^(\S+)} $line -> command
    if {$command eq "current_design" || ($command eq "set_timing_derate" && [string match *get_lib_cells* $line])} {
      continue
    }
    if {$command in {set_input_delay set_output_delay}} {
      if {![regexp {^(set_\w+_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] (.+)$} \
            $line -> command delay clock side objects]} {
        fail "cannot read the port delay '$line'"
      }
      set key reference_${clock}_[expr {$side eq "max" ? "late" : "early"}]_ps
      if {![dict exists $figures $key]} {
        fail "the flat figures have no $key"
      }
      set shift [dict get $figures $key]
      set delay [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
      set line "$command $delay -clock \[get_clocks {$clock}\] -$side -add_delay $objects"
      incr moved
    } elseif {$command ni {set_units create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
                           set_timing_derate set_max_transition set_driving_cell set_load}} {
      fail "no rule for '$command' of $sdc_file"
    }
    if {[catch {uplevel #0 $line} message]} {
      fail "cannot apply '$line': $message"
    }
  }
  if {$moved == 0} {
    fail "$sdc_file has no port delays"
  }
  return $moved
}
