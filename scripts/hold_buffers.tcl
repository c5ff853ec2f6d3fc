# ==============================================================================
# hold_buffers.tcl : hold buffers of a routed DEF counted by cause
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Ports and registers that reach a buffer through logic, within a depth
proc sources_of {inst depth} {
  set found {}
  set seen [dict create]
  set queue [list [list $inst 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current level
    foreach net [input_nets $current] {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend found "port [$bterm getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[dict exists $seen [$driver getName]]} {
          continue
        }
        dict set seen [$driver getName] 1
        if {[is_boundary $driver]} {
          lappend found register
        } elseif {$level < $depth} {
          lappend queue [list $driver [expr {$level + 1}]]
        }
      }
    }
  }
  return $found
}

# Kinds of the endpoints that a buffer reaches through logic
proc sinks_of {inst depth} {
  set kinds {}
  set seen [dict create]
  set queue [list [list $inst 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current level
    foreach net [output_nets $current] {
      if {[llength [$net getBTerms]]} {
        lappend kinds port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        set master [$sink getMaster]
        if {[$master isBlock]} {
          lappend kinds macro
        } elseif {[string match ICG* [$master getName]]} {
          lappend kinds gate
        } elseif {[is_boundary $sink]} {
          lappend kinds [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "data"}]
        } elseif {$level < $depth && ![dict exists $seen [$sink getName]]} {
          dict set seen [$sink getName] 1
          lappend queue [list $sink [expr {$level + 1}]]
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

# ==============================================================================
# Census
# ==============================================================================

set causes {header_inputs other_inputs scan_links macro_inputs gate_enables outputs others}
foreach cause $causes {
  set count($cause) 0
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set sources [sources_of $inst 8]
  set kinds   [sinks_of $inst 8]
  if {[lsearch -glob $sources {port hdr_*}] >= 0} {
    set cause header_inputs
  } elseif {[lsearch -glob $sources {port *}] >= 0} {
    set cause other_inputs
  } elseif {"macro" in $kinds} {
    set cause macro_inputs
  } elseif {"gate" in $kinds} {
    set cause gate_enables
  } elseif {$kinds eq "scan"} {
    set cause scan_links
  } elseif {"port" in $kinds} {
    set cause outputs
  } else {
    set cause others
  }
  incr count($cause)
}

set out [open $::env(HOLD_REPORT) w]
puts $out [format "%-16s %6s" cause buffers]
foreach cause $causes {
  puts $out [format "%-16s %6d" $cause $count($cause)]
}
puts $out [format "%-16s %6d" total $total]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr cells
  }
}
puts $out [format "%-16s %6d" cells $cells]
close $out

if {$total == 0} {
  puts "hold_buffers: no hold buffers found in $::env(FLOW_DEF)"
  exit 1
}
exit 0
