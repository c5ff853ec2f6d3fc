# ==============================================================================
# top_check.tcl : bfer abstract and timing model in a top design
# ==============================================================================

set script_name top_check
source [file join [file dirname [info script]] script_inputs.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

set ::failures 0
proc item {passed name text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "top_check: %-4s %-34s %s" [expr {$passed ? "pass" : "FAIL"}] $name $text]
}

proc note {name text} {
  puts [format "top_check: %-4s %-34s %s" info $name $text]
}

# ==============================================================================
# Inputs
# ==============================================================================

set tech_lef       [lindex [readable [setting TECH_LEF]] 0]
set block_lef      [lindex [readable [setting TOP_LEF]] 0]
set block_lib      [lindex [readable [setting TOP_LIB]] 0]
set driver_libs    [readable [setting TOP_DRIVER_LIBS]]
set top_netlist    [lindex [readable [setting TOP_NETLIST]] 0]
set sdc_file       [lindex [readable [setting TOP_SDC]] 0]
set figures_file   [lindex [readable [setting TOP_FIGURES]] 0]
set flat_file      [lindex [readable [setting TOP_FLAT_PORTS]] 0]
set pin_plan       [lindex [readable [setting TOP_PIN_PLAN]] 0]
set corner         [setting TOP_CORNER]
set report_file    [setting TOP_REPORT]
set optimism_limit [setting TOP_OPTIMISM_PS]

if {[catch {
  read_lef $tech_lef
  read_lef $block_lef
  foreach library $driver_libs {
    read_liberty $library
  }
  read_liberty $block_lib
  read_verilog $top_netlist
  link_design bfer_top
} message]} {
  fail "cannot read the top design: $message"
}

set master [[ord::get_db] findMaster bfer]
if {$master eq "NULL"} {
  fail "$block_lef has no macro bfer"
}
set width  [$master getWidth]
set height [$master getHeight]

# ==============================================================================
# Pins on their planned edges and layers
# ==============================================================================

# Edge of a shape that touches the outline, or none
proc edge_of {box width height} {
  if {[$box xMin] == 0}       { return left }
  if {[$box xMax] == $width}  { return right }
  if {[$box yMin] == 0}       { return bottom }
  if {[$box yMax] == $height} { return top }
  return inside
}

set shapes [dict create]
set supplies [dict create]
foreach term [$master getMTerms] {
  set boxes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend boxes [list [edge_of $box $width $height] [[$box getTechLayer] getName]]
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies [$term getName] [list [$term getSigType] $boxes]
  } else {
    dict set shapes [$term getName] $boxes
  }
}

# Edge and layer of each signal pin in the plan, from its rectangle
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set channel [open $pin_plan]
set planned [dict create]
set outline {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line] || [regexp {^supply\s} $line]} {
    continue
  }
  if {[regexp {^outline\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> x y across up]} {
    set outline [lmap value [list $x $y [expr {$x + $across}] [expr {$y + $up}]] { expr {round($value * $dbu)} }]
    continue
  }
  if {![regexp {^signal\s+(\S+)\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name layer x0 y0 x1 y1] || $outline eq {}} {
    fail "cannot read '$line' of $pin_plan"
  }
  lassign $outline left bottom right top
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
  if {$x0 == $left} {
    set edge left
  } elseif {$x1 == $right} {
    set edge right
  } elseif {$y0 == $bottom} {
    set edge bottom
  } elseif {$y1 == $top} {
    set edge top
  } else {
    fail "$name of $pin_plan touches no edge"
  }
  dict set planned $name [list $edge $layer]
}
close $channel
if {[dict size $planned] == 0} {
  fail "no signal pin read from $pin_plan"
}

set groups [dict create]
dict for {name place} $planned {
  dict lappend groups $place $name
}
foreach group [lsort [dict keys $groups]] {
  lassign $group edge layer
  set count 0
  set wrong {}
  foreach name [dict get $groups $group] {
    if {![dict exists $shapes $name]} {
      lappend wrong "$name (no pin)"
      continue
    }
    incr count
    set boxes [dict get $shapes $name]
    if {[llength $boxes] == 0} {
      lappend wrong "$name (no shape)"
    }
    foreach box $boxes {
      lassign $box at on
      if {$at ne $edge || $on ne $layer} {
        lappend wrong "$name ($at, $on)"
        break
      }
    }
  }
  set text "$count pins, $edge edge, $layer"
  if {[llength $wrong] > 0} {
    append text "; [llength $wrong] off: [join [lrange $wrong 0 4] {, }]"
  }
  item [expr {[llength $wrong] == 0}] "pins/$edge/$layer" $text
}

set unplanned {}
foreach name [dict keys $shapes] {
  if {![dict exists $planned $name]} {
    lappend unplanned $name
  }
}
item [expr {[llength $unplanned] == 0}] pins/planned \
  "[llength $unplanned] of [dict size $shapes] signal pins outside the plan [join [lrange $unplanned 0 4] {, }]"

set ports [lmap port [get_ports *] { get_full_name $port }]
set missing {}
foreach name $ports {
  if {![dict exists $shapes $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $shapes] {
  if {$name ni $ports} {
    lappend extra $name
  }
}
item [expr {[llength $missing] == 0 && [llength $extra] == 0}] pins/ports \
  "[llength $ports] top ports, [llength $missing] without a LEF pin, [llength $extra] LEF pins without a port"

# ==============================================================================
# Obstructions
# ==============================================================================

# Share of the outline that a layer's shapes cover, by vertical slabs
proc coverage {boxes width height} {
  set xs [list 0 $width]
  foreach box $boxes {
    lappend xs [expr {max(0, min($width, [lindex $box 0]))}] [expr {max(0, min($width, [lindex $box 2]))}]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list [expr {max(0, $y0)}] [expr {min($height, $y1)}]]
      }
    }
    set covered 0
    set reach 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      set low [expr {max($low, $reach)}]
      if {$high > $low} {
        incr covered [expr {$high - $low}]
        set reach $high
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return [expr {$area / (double($width) * $height)}]
}

set blocked [dict create]
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set share [expr {[dict exists $blocked $layer] ? [coverage [dict get $blocked $layer] $width $height] : 0.0}]
  item [expr {$share >= 0.999999}] obstruction/$layer [format "%.1f %% of the outline blocked" [expr {100 * $share}]]
}
foreach layer {M8 M9} {
  set share [expr {[dict exists $blocked $layer] ? [coverage [dict get $blocked $layer] $width $height] : 0.0}]
  note obstruction/$layer [format "%.1f %% of the outline blocked" [expr {100 * $share}]]
}

# ==============================================================================
# Supply pins
# ==============================================================================

foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    item 0 supply/$name "no $type pin $name"
    continue
  }
  lassign [dict get $supplies $name] found boxes
  set layers [lsort -unique [lmap box $boxes { lindex $box 1 }]]
  item [expr {$found eq $type && $layers eq "M9" && [llength $boxes] > 0}] supply/$name \
    "[string tolower $found], [llength $boxes] shapes on [join $layers {, }]"
}

# ==============================================================================
# Port budgets against the timing model
# ==============================================================================

apply_block_constraints $sdc_file [read_figures $figures_file $corner]

# ==============================================================================
# Port slack of the model against the flat netlist
# ==============================================================================

set flat [read_rows $flat_file]

set interfaces {
  header {hdr_*}
  east   {rep_* disp_*}
  axi    {s_axi_*}
  test   {core_rst_n axi_rst_n scan_*}
}

# Each arc is a port, a check and the transition at the port.
set arcs {setup rise setup fall hold rise hold fall}
set results [dict create]
set missing {}
set extra {}
foreach row [port_rows] {
  set name [lindex $row 0]
  set group ""
  dict for {interface patterns} $interfaces {
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $name]} {
        set group $interface
      }
    }
  }
  if {$group eq ""} {
    fail "$name belongs to no interface"
  }
  if {![dict exists $flat $name]} {
    fail "$flat_file has no slack of $name"
  }
  set direction [lindex $row 1]
  foreach {check transition} $arcs slack [lrange $row 2 end] reference [lrange [dict get $flat $name] 1 end] {
    if {$slack eq "-" && $reference eq "-"} {
      continue
    }
    if {$slack eq "-"} {
      lappend missing "$name $check $transition"
      continue
    }
    if {$reference eq "-"} {
      lappend extra "$name $check $transition"
      continue
    }
    dict lappend results "$group $direction $check" [list "$name $transition" $slack [expr {$slack - $reference}]]
  }
}
if {[dict size $results] == 0} {
  fail "no port of the model is timed"
}

set out [open $report_file w]
puts $out [format "%-24s %-6s %-5s %-4s %10s %10s %8s" port dir check edge model flat diff]
foreach key [lsort [dict keys $results]] {
  lassign $key group direction check
  foreach row [dict get $results $key] {
    lassign $row arc slack difference
    puts $out [format "%-24s %-6s %-5s %-4s %10.2f %10.2f %+8.2f" [lindex $arc 0] $direction $check [lindex $arc 1] \
      $slack [expr {$slack - $difference}] $difference]
  }
}
close $out

foreach key [lsort [dict keys $results]] {
  lassign $key group direction check
  set rows [dict get $results $key]
  set worst [lindex [lsort -real -index 1 $rows] 0]
  item [expr {[lindex $worst 1] >= 0}] "budget/$corner/$group/$direction/$check" \
    [format "%d arcs, worst %.1f ps at %s" [llength $rows] [lindex $worst 1] [lindex $worst 0]]

  set rows [lsort -real -index 2 $rows]
  set most [lindex $rows end]
  set over 0
  foreach row $rows {
    if {[lindex $row 2] > $optimism_limit} {
      incr over
    }
  }
  item [expr {$over == 0}] "model/$corner/$group/$direction/$check" \
    [format "model less flat %+.1f to %+.1f ps, most at %s, %d arcs over %+.1f" \
      [lindex $rows 0 2] [lindex $most 2] [lindex $most 0] $over $optimism_limit]
}
item [expr {[llength $missing] == 0}] "model/$corner/arcs" \
  "[llength $missing] port checks of the flat netlist without an arc in the model [join [lrange $missing 0 4] {, }]"
if {[llength $extra] > 0} {
  note "model/$corner/extra" "[llength $extra] port checks timed in the model alone: [join [lrange $extra 0 4] {, }]"
}

puts "top_check: $::failures failed"
exit [expr {$::failures > 0}]
