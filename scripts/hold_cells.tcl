# ==============================================================================
# hold_cells.tcl : cells added for hold in a routed DEF
# ==============================================================================

set script_name hold_cells
source [file join [file dirname [info script]] script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set lefs         [readable [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]]
set def_file     [lindex [readable [setting HOLD_DEF]] 0]
set netlist_file [lindex [readable [setting HOLD_NETLIST]] 0]
set report_file  [setting HOLD_REPORT]
set cells_file   [setting HOLD_CELLS]
set spare_names  [setting HOLD_SPARES]

# Spares that a metal change wired into the logic, none by default
set used_names {}
if {[info exists ::env(HOLD_SPARES_USED)]} {
  set used_names $::env(HOLD_SPARES_USED)
}

if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  fail "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$def_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# Instance names of the synthesized netlist, without escapes
set keywords {module endmodule input output inout wire assign reg}
set synthesized [dict create]
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]
      && $cell ni $keywords} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $channel
if {[dict size $synthesized] == 0} {
  fail "$netlist_file holds no cell instances"
}

# ==============================================================================
# Cell shapes
# ==============================================================================

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend terms $iterm
    }
  }
  return $terms
}

# Buffers, inverters and delay cells: one signal in, one out
proc is_single_input {inst} {
  return [expr {![[$inst getMaster] isBlock]
                && [llength [signal_terms $inst in]] == 1 && [llength [signal_terms $inst out]] == 1}]
}

proc is_spare {inst} {
  return [string match $::spare_names [plain_name $inst]]
}

proc is_used_spare {inst} {
  return [dict exists $::used_spares [plain_name $inst]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [signal_terms $inst in] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [signal_terms $inst out] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# ==============================================================================
# Spares in use
# ==============================================================================

# Each name must be an added cell of the layout that the spare pattern matches
set used_spares [dict create]
foreach name $used_names {
  if {[dict exists $used_spares $name]} {
    fail "$name is named twice in HOLD_SPARES_USED"
  }
  dict set used_spares $name 0
}
if {[dict size $used_spares]} {
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[dict exists $used_spares $name]} {
      if {![is_spare $inst] || [dict exists $synthesized $name]} {
        fail "$name in HOLD_SPARES_USED is not a spare"
      }
      dict set used_spares $name 1
    }
  }
}
dict for {name found} $used_spares {
  if {!$found} {
    fail "$name in HOLD_SPARES_USED is no instance of $def_file"
  }
}

# ==============================================================================
# Clock side
# ==============================================================================

# Clock pins of registers, clock gates and macros
proc is_clock_sink {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return 1
  }
  return [expr {[[[$iterm getInst] getMaster] isBlock] && [string tolower [[$iterm getMTerm] getName]] eq "clk"}]
}

# Every cell that drives a clock pin through buffers, inverters and clock
# gates is on the clock side, whatever its name. The clock pins of free
# spare flip-flops are left out, because they sit on their cluster's tie net.
set clock_cells [dict create]
set clock_nets  [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![is_used_spare $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[is_clock_sink $iterm] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getId]]} {
    continue
  }
  dict set clock_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[is_clock_gate $driver]} {
      set next [signal_terms $driver in]
      set clock_input {}
      foreach term $next {
        if {[[$term getMTerm] getSigType] eq "CLOCK"} {
          set clock_input $term
        }
      }
      set next $clock_input
    } elseif {[is_single_input $driver]} {
      set next [signal_terms $driver in]
    } else {
      continue
    }
    dict set clock_cells [$driver getId] 1
    foreach term $next {
      if {[$term getNet] ne "NULL"} {
        lappend pending [$term getNet]
      }
    }
  }
}
if {[dict size $clock_nets] == 0} {
  fail "no clock pin is connected in $def_file"
}

# ==============================================================================
# Causes of data-side hold cells
# ==============================================================================

# Ports and registers that reach a cell through logic, within a depth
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
        if {[dict exists $seen [$driver getId]]} {
          continue
        }
        dict set seen [$driver getId] 1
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

# Kinds of the endpoints that a cell reaches through logic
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
        } elseif {$level < $depth && ![dict exists $seen [$sink getId]]} {
          dict set seen [$sink getId] 1
          lappend queue [list $sink [expr {$level + 1}]]
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

proc data_class {inst} {
  set sources [sources_of $inst 8]
  set kinds   [sinks_of $inst 8]
  if {[lsearch -glob $sources {port hdr_*}] >= 0} {
    return header_inputs
  } elseif {[lsearch -glob $sources {port *}] >= 0} {
    return other_inputs
  } elseif {"macro" in $kinds} {
    return macro_inputs
  } elseif {"gate" in $kinds} {
    return gate_enables
  } elseif {$kinds eq "scan"} {
    return scan_links
  } elseif {"port" in $kinds} {
    return outputs
  }
  return others
}

# ==============================================================================
# Kinds of added cells
# ==============================================================================

# Names of the cells that the flow adds for reasons other than hold. An added
# buffer or inverter with any other name is counted as hold. Spare cells are
# matched first, so that their inverters, buffers and delay cells never count.
#
# On the clock side only the tree builder's own buffers are left out. The
# hooks' buffers (axi_clk_delay, macro_clock_leaf) count as hold whatever their
# purpose, because a clock-side delay moves skew and can replace hold buffers
# on the data side unseen. Given the spares in use, the spare row is split
# into used and free.
set repair_names {^(rebuffer|split|load_slew|max_cap|max_length|wire|fanout|remap|clone)[0-9]+$}
set port_names   {^(input|output)[0-9]+$}
set scan_names   {^scan_(en|out_end|out_buffer)_}
set tree_names   {^(clkbuf|clkload)_}

# Returns the kind, and whether it counts as hold
proc kind_of {inst} {
  set name   [plain_name $inst]
  set master [$inst getMaster]
  set type   [$master getType]
  if {[is_spare $inst]} {
    if {[dict size $::used_spares] == 0} {
      return {spare 0}
    } elseif {[is_used_spare $inst]} {
      return {spare_used 0}
    }
    return {spare_free 0}
  } elseif {$type eq "CORE_SPACER"} {
    return {filler 0}
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
    return {tap 0}
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* [$master getName]]} {
    return {tie 0}
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    return {hold_buffer 1}
  } elseif {[string match HB* [$master getName]]} {
    return {delay_cell 1}
  } elseif {[dict exists $::clock_cells [$inst getId]]} {
    if {[regexp $::tree_names $name] && ![regexp -nocase {hold|delay} $name]} {
      return {clock_tree 0}
    }
    return {clock_delay 1}
  } elseif {[regexp -nocase {hold|delay} $name]} {
    return {named_delay 1}
  } elseif {[regexp $::port_names $name]} {
    return {port_buffer 0}
  } elseif {[regexp $::repair_names $name]} {
    return {repair 0}
  } elseif {[regexp $::scan_names $name]} {
    return {scan_hook 0}
  } elseif {[is_single_input $inst]} {
    return {unnamed_buffer 1}
  }
  return {other_logic 0}
}

# ==============================================================================
# Census
# ==============================================================================

set kinds   {hold_buffer delay_cell named_delay unnamed_buffer clock_delay clock_tree repair port_buffer scan_hook tie other_logic spare filler tap}
if {[dict size $used_spares]} {
  set at    [lsearch $kinds spare]
  set kinds [lreplace $kinds $at $at spare_used spare_free]
}
set classes {header_inputs other_inputs scan_links macro_inputs gate_enables outputs others clock_side}
foreach kind $kinds {
  set kind_count($kind) 0
  set kind_area($kind)  0.0
}
foreach class $classes {
  set class_count($class) 0
  set class_area($class)  0.0
}

set instances  0
set matched    0
set cell_count 0
set cell_area  0.0
set rows {}
set masters [dict create]
set spare_masters [dict create]
set used_masters  [dict create]
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set area   [master_area $master]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
  if {[dict exists $synthesized [plain_name $inst]]} {
    incr matched
    continue
  }
  lassign [kind_of $inst] kind hold
  incr kind_count($kind)
  set kind_area($kind) [expr {$kind_area($kind) + $area}]
  if {$kind eq "spare_used"} {
    dict incr used_masters [$master getName]
  } elseif {$kind in {spare spare_free}} {
    dict incr spare_masters [$master getName]
  }
  if {!$hold} {
    continue
  }
  set class [expr {[dict exists $clock_cells [$inst getId]] ? "clock_side" : [data_class $inst]}]
  incr class_count($class)
  set class_area($class) [expr {$class_area($class) + $area}]
  dict incr masters [$master getName]
  lappend rows [format "%s\t%s\t%s\t%s\t%.4f" [plain_name $inst] [$master getName] $kind $class $area]
}

if {$matched == 0} {
  fail "no instance of $netlist_file is in $def_file"
}
set added [expr {$instances - $matched}]
if {$added == 0} {
  fail "$def_file holds no cell that is not in $netlist_file"
}
if {[llength $rows] == 0} {
  fail "no cell added for hold was found in $def_file"
}

# ==============================================================================
# Report
# ==============================================================================

set hold_count 0
set hold_area  0.0
foreach class $classes {
  incr hold_count $class_count($class)
  set hold_area [expr {$hold_area + $class_area($class)}]
}

proc put_masters {out title masters} {
  puts $out [format "%-24s %6s %12s" $title cells "area um2"]
  foreach master [lsort [dict keys $masters]] {
    set count [dict get $masters $master]
    set size  [master_area [[ord::get_db] findMaster $master]]
    puts $out [format "%-24s %6d %12.2f" $master $count [expr {$size * $count}]]
  }
  puts $out ""
}

set out [open $report_file.new w]
puts $out "layout       $def_file"
puts $out "synthesized  $netlist_file"
puts $out "spare names  $spare_names"
if {[dict size $used_spares]} {
  puts $out [format "spares used  %7d named" [dict size $used_spares]]
}
puts $out [format "instances    %7d in the layout, %d of them synthesized, %d added" $instances $matched $added]
puts $out [format "absent       %7d synthesized instances not in the layout" [expr {[dict size $synthesized] - $matched}]]
puts $out [format "clock nets   %7d" [dict size $clock_nets]]
puts $out ""
puts $out [format "%-16s %6s %6s %12s" "added kind" hold cells "area um2"]
foreach kind $kinds {
  puts $out [format "%-16s %6s %6d %12.2f" $kind [expr {$kind in {hold_buffer delay_cell named_delay unnamed_buffer clock_delay} ? "yes" : "no"}] \
    $kind_count($kind) $kind_area($kind)]
}
puts $out ""
puts $out [format "%-16s %6s %12s" "hold class" cells "area um2"]
foreach class $classes {
  puts $out [format "%-16s %6d %12.2f" $class $class_count($class) $class_area($class)]
}
puts $out [format "%-16s %6d %12.2f" total $hold_count $hold_area]
puts $out ""
put_masters $out "hold master" $masters
if {[dict size $used_spares]} {
  put_masters $out "used spare master" $used_masters
  put_masters $out "free spare master" $spare_masters
} elseif {[dict size $spare_masters]} {
  put_masters $out "spare master" $spare_masters
}
puts $out [format "standard cells %6d, %.2f um2 (fillers, taps and macros left out)" $cell_count $cell_area]
puts $out [format "hold share     %5.1f %% of the cells, %.1f %% of their area" \
  [expr {100.0 * $hold_count / $cell_count}] [expr {100.0 * $hold_area / $cell_area}]]
close $out

set list [open $cells_file.new w]
puts $list "instance\tmaster\tkind\tclass\tarea_um2"
puts $list [join [lsort $rows] \n]
close $list

file rename -force $report_file.new $report_file
file rename -force $cells_file.new $cells_file
exit 0
