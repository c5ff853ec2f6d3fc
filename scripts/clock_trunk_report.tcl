# ==============================================================================
# clock_trunk_report.tcl : clock wire length by layer and trunk share
# ==============================================================================

set clock_ports  {core_clk axi_clk}
set trunk_layers {M5 M6 M7}
set least_share  90.0

proc fail {message} {
  puts stderr "clock_trunk_report: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# ==============================================================================
# Inputs
# ==============================================================================

set lefs [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]
set def_file    [setting FLOW_DEF]
set report_file [setting TRUNK_REPORT]

foreach file [concat $lefs [list $def_file]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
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

set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

# ==============================================================================
# Clock nets, from each clock port through buffers, inverters and clock gates
# ==============================================================================

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# Each net: {clock level sinks}, level being leaf or trunk
set clock_nets [dict create]
set unknown_sinks {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "the clock port $port is missing or drives nothing"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[is_register $master]} {
        incr sinks
      } elseif {[is_repeater $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[is_clock_gate $master] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {![is_clock_gate $master]} {
        lappend unknown_sinks "[$inst getName]/$pin"
      }
    }
    dict set clock_nets [$net getName] [list $port [expr {$sinks > 0 ? "leaf" : "trunk"}] $net]
  }
}
foreach sink $unknown_sinks {
  puts "clock_trunk_report: warning: clock reaches $sink, which is neither a register nor a tree cell"
}

# ==============================================================================
# Wire length by layer
# ==============================================================================

# Returns a dict of layer to length in um, or an error for a net without wire
proc wire_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "[$net getName] has no routed wire"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last  {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last  {}
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        set layer [[$decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        if {[llength $last] == 2} {
          lassign $last x0 y0
          set piece [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
          if {[dict exists $lengths $layer]} {
            set piece [expr {$piece + [dict get $lengths $layer]}]
          }
          dict set lengths $layer $piece
        }
        set last [list $x $y]
      }
  }
  return $lengths
}

set totals [dict create]
set rows {}
dict for {name entry} $clock_nets {
  lassign $entry clock level net
  if {[catch {wire_lengths $net} lengths]} {
    fail $lengths
  }
  set length 0.0
  foreach layer $layers {
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    set piece  [dict get $lengths $layer]
    set length [expr {$length + $piece}]
    if {[dict exists $totals $clock $level $layer]} {
      set piece [expr {$piece + [dict get $totals $clock $level $layer]}]
    }
    dict set totals $clock $level $layer $piece
  }
  lappend rows [list $clock $level $name $length $lengths]
}

# ==============================================================================
# Report
# ==============================================================================

set used_layers {}
foreach layer $layers {
  dict for {clock levels} $totals {
    dict for {level by_layer} $levels {
      if {[dict get $by_layer $layer] > 0 && [lsearch -exact $used_layers $layer] < 0} {
        lappend used_layers $layer
      }
    }
  }
}

set out [open $report_file w]
puts $out "Clock wire length by layer, um, from [file tail $def_file]"
puts $out "Trunk nets drive no register or macro clock pin; leaf nets do."
puts $out ""

set header [format "%-9s %-6s %6s" clock level nets]
foreach layer $used_layers {
  append header [format " %10s" $layer]
}
append header [format " %10s %7s" total M5-M7]
puts $out $header

set trunk_on_layers 0.0
set trunk_total     0.0
dict for {clock levels} $totals {
  foreach level {trunk leaf} {
    if {![dict exists $levels $level]} {
      continue
    }
    set count 0
    foreach row $rows {
      if {[lindex $row 0] eq $clock && [lindex $row 1] eq $level} {
        incr count
      }
    }
    set line  [format "%-9s %-6s %6d" $clock $level $count]
    set total 0.0
    set on    0.0
    foreach layer $used_layers {
      set length [dict get $levels $level $layer]
      append line [format " %10.1f" $length]
      set total [expr {$total + $length}]
      if {$layer in $trunk_layers} {
        set on [expr {$on + $length}]
      }
    }
    set share [expr {$total > 0 ? 100.0 * $on / $total : 0.0}]
    append line [format " %10.1f %6.1f%%" $total $share]
    puts $out $line
    if {$level eq "trunk"} {
      set trunk_on_layers [expr {$trunk_on_layers + $on}]
      set trunk_total     [expr {$trunk_total + $total}]
    }
  }
}

if {$trunk_total <= 0} {
  close $out
  fail "no trunk wire found on the clock nets"
}
set share [expr {100.0 * $trunk_on_layers / $trunk_total}]
puts $out ""
puts $out [format "Trunk length on %s: %.1f of %.1f um, %.1f%% (at least %.0f%%)" \
  [join $trunk_layers {, }] $trunk_on_layers $trunk_total $share $least_share]

# Trunk nets by length, each with its own share
puts $out ""
puts $out "Trunk nets"
puts $out [format "%-9s %-40s %9s %7s" clock net um M5-M7]
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row clock level name length lengths
  if {$level ne "trunk"} {
    continue
  }
  set on 0.0
  foreach layer $trunk_layers {
    if {[dict exists $lengths $layer]} {
      set on [expr {$on + [dict get $lengths $layer]}]
    }
  }
  puts $out [format "%-9s %-40s %9.1f %6.1f%%" $clock $name $length [expr {$length > 0 ? 100.0 * $on / $length : 0.0}]]
}
close $out

puts [format "clock_trunk_report: %d clock nets, trunk share on %s %.1f%%, written to %s" \
  [dict size $clock_nets] [join $trunk_layers {-}] $share $report_file]
if {$share < $least_share} {
  puts stderr [format "clock_trunk_report: FAIL trunk share %.1f%% is under %.0f%%" $share $least_share]
  exit 1
}
exit 0
