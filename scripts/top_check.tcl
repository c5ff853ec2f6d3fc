# ==============================================================================
# top_check.tcl : bfer abstract and timing model in a top design
# ==============================================================================

set script_name top_check
source [file join [file dirname [info script]] script_inputs.tcl]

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
set side_layer     [setting IO_PLACER_H]
set end_layer      [setting IO_PLACER_V]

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

set channel [open $pin_plan]
set plan {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_io_pin_constraint\s+-region\s+(left|right|top|bottom):\S+\s+-pin_names\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]} $line -> edge patterns]} {
    lappend plan $edge [string trim $patterns "{}"]
  }
}
close $channel
if {[llength $plan] == 0} {
  fail "no set_io_pin_constraint read from $pin_plan"
}

set planned [dict create]
foreach {edge patterns} $plan {
  set layer [expr {$edge in {left right} ? $side_layer : $end_layer}]
  set count 0
  set wrong {}
  dict for {name boxes} $shapes {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    dict set planned $name 1
    incr count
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
  if {$count == 0} {
    set text "no pin matches"
  } elseif {[llength $wrong] > 0} {
    append text "; [llength $wrong] off: [join [lrange $wrong 0 4] {, }]"
  }
  item [expr {$count > 0 && [llength $wrong] == 0}] "pins/$edge/[join $patterns ,]" $text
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

# The block budgets count from the clock at its reference pin inside the
# block: the late arrival for setup, the early one for hold. The model's
# arcs count from its clock pin, so each port delay takes that arrival on.
proc arrival {clock side} {
  set key reference_${clock}_[expr {$side eq "max" ? "late" : "early"}]_ps
  if {![dict exists $::figures $key]} {
    fail "$::figures_file has no $key"
  }
  return [dict get $::figures $key]
}

# The block's derates stay on at the top: the model's clock-to-output arcs
# are written without them, while its port checks already hold them. The
# macro derates name cells that the top does not have.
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
    set shift [arrival $clock $side]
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

# ==============================================================================
# Port slack of the model against the flat netlist
# ==============================================================================

# A port without a timed path still gets a slack property; a negative one is
# confirmed by a path search.
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {[string is double -strict $slack] && $slack >= 0 && $slack < 1e6} {
    return $slack
  }
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $way $port -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [get_property [lindex $paths 0] slack]
}

set flat [dict create]
set channel [open $flat_file]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    fail "cannot read '$line' of $flat_file"
  }
  lassign $line name direction setup hold
  dict set flat $name [list $setup $hold]
}
close $channel

set interfaces {
  header {hdr_*}
  east   {rep_* disp_*}
  axi    {s_axi_*}
  test   {core_rst_n axi_rst_n scan_*}
}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

set results [dict create]
set missing {}
set extra {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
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
  set direction [get_property $port direction]
  foreach side {max min} check {setup hold} reference [dict get $flat $name] {
    set slack [port_slack $port $side]
    if {$slack eq "-" && $reference eq "-"} {
      continue
    }
    if {$slack eq "-"} {
      lappend missing "$name $check"
      continue
    }
    if {$reference eq "-"} {
      lappend extra "$name $check"
      continue
    }
    dict lappend results "$group $direction $check" [list $name $slack [expr {$slack - $reference}]]
  }
}

set out [open $report_file w]
puts $out [format "%-24s %-6s %-5s %10s %10s %8s" port dir check model flat diff]
foreach key [lsort [dict keys $results]] {
  lassign $key group direction check
  foreach row [dict get $results $key] {
    lassign $row name slack difference
    puts $out [format "%-24s %-6s %-5s %10.2f %10.2f %+8.2f" $name $direction $check $slack [expr {$slack - $difference}] $difference]
  }
}
close $out

foreach key [lsort [dict keys $results]] {
  lassign $key group direction check
  set rows [dict get $results $key]
  set worst [lindex [lsort -real -index 1 $rows] 0]
  set differences [lmap row $rows { lindex $row 2 }]
  item [expr {[lindex $worst 1] >= 0}] "budget/$corner/$group/$direction/$check" \
    [format "%d ports, worst %.1f ps at %s" [llength $rows] [lindex $worst 1] [lindex $worst 0]]
  set lowest  [tcl::mathfunc::min {*}$differences]
  set highest [tcl::mathfunc::max {*}$differences]
  item [expr {$highest <= $optimism_limit}] "model/$corner/$group/$direction/$check" \
    [format "model less flat %+.1f to %+.1f ps (at most %+.1f)" $lowest $highest $optimism_limit]
}
if {[dict size $results] == 0} {
  fail "no port of the model is timed"
}
item [expr {[llength $missing] == 0}] "model/$corner/arcs" \
  "[llength $missing] port checks of the flat netlist without an arc in the model [join [lrange $missing 0 4] {, }]"
if {[llength $extra] > 0} {
  note "model/$corner/extra" "[llength $extra] port checks timed in the model alone: [join [lrange $extra 0 4] {, }]"
}

puts "top_check: $::failures failed"
exit [expr {$::failures > 0}]
