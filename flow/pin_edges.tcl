# ==============================================================================
# pin_edges.tcl : pin edges of bfer, as in release 1.0
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Interfaces
set_io_pin_constraint -region left:*   -pin_names [get_ports hdr_*]
set_io_pin_constraint -region right:*  -pin_names [get_ports {disp_* rep_*}]
set_io_pin_constraint -region top:*    -pin_names [get_ports s_axi_*]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_* core_rst_n axi_rst_n}]

# Clocks enter at the macro channel nearest the middle of the south edge, so
# the tree root sits in rows rather than under a macro column.
set spans [list [list [$core xMin] [$core xMax]]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin]} {
    continue
  }
  set cut {}
  foreach span $spans {
    lassign $span left right
    if {[$box xMax] <= $left || [$box xMin] >= $right} {
      lappend cut $span
      continue
    }
    if {[$box xMin] > $left} {
      lappend cut [list $left [$box xMin]]
    }
    if {[$box xMax] < $right} {
      lappend cut [list [$box xMax] $right]
    }
  }
  set spans $cut
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set best {}
foreach span $spans {
  lassign $span left right
  if {$right - $left < 4 * $dbu} {
    continue
  }
  set distance [expr {abs(($left + $right) / 2 - $middle)}]
  if {$best eq {} || $distance < [lindex $best 0]} {
    set best [list $distance $left $right]
  }
}
if {$best eq {}} {
  utl::error FLW 911 "pins: no open span on the south edge for the clock pins"
}

lassign $best distance left right
set clock_from [expr {(($left + $right) / 2 - $dbu) / double($dbu)}]
set clock_to   [expr {(($left + $right) / 2 + $dbu) / double($dbu)}]
set_io_pin_constraint -region bottom:$clock_from-$clock_to -pin_names [get_ports {core_clk axi_clk}]
puts "pins: clocks on the south edge from $clock_from to $clock_to um"
