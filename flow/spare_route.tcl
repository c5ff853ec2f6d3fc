# ==============================================================================
# spare_route.tcl : tie nets routed with every other wire held
# ==============================================================================

set script_name spare_route
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set db_in      [lindex [readable [setting SPARE_DB_IN]] 0]
set nets_file  [lindex [readable [setting SPARE_NETS]] 0]
set cells_file [lindex [readable [setting SPARE_CELLS]] 0]
set clock_file [lindex [readable [setting SPARE_CLOCK_NETS]] 0]
set def_out    [setting SPARE_DEF_OUT]
set drc_report [setting SPARE_DRC]
set_thread_count [setting NUM_CORES]

if {[catch {read_db $db_in} message]} {
  fail "cannot read $db_in: $message"
}
set block [ord::get_db_block]

set channel [open $nets_file]
set changed [dict create]
foreach name [split [read -nonewline $channel] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    fail "tie net $name already has a wire"
  }
  dict set changed $name $net
}
close $channel

set channel [open $clock_file]
set clock_nets [dict create]
foreach name [split [read -nonewline $channel] \n] {
  dict set clock_nets $name 1
}
close $channel
if {[dict size $clock_nets] == 0} {
  fail "$clock_file names no clock net"
}

# Spare boxes by row, for the crossing test
set boxes [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel [open $cells_file]
foreach line [split [read -nonewline $channel] \n] {
  if {[lindex $line 0] ne "added"} {
    continue
  }
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    fail "no instance [lindex $line 1]"
  }
  set box [$inst getBBox]
  dict lappend boxes [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
close $channel
set row_origin [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 0]
set low_layers {M1 V1 M2 V2}

proc crossed_spare {shape} {
  set y0 [$shape yMin]
  set y1 [$shape yMax]
  set row [expr {$::row_origin + (($y0 - $::row_origin) / $::row_height) * $::row_height}]
  while {$row < $y1} {
    if {[dict exists $::boxes $row]} {
      foreach box [dict get $::boxes $row] {
        lassign $box x0 by0 x1 by1 name
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && $y1 > $by0 && $y0 < $by1} {
          return $name
        }
      }
    }
    incr row $::row_height
  }
  return {}
}

# ==============================================================================
# Held wires
# ==============================================================================

# Every other net becomes special in this session, its wires special
# shapes, so the router lays only the tie nets around them. Only those
# nets' wiring goes back into the layout; this database is thrown away. A
# clock net over a spare stops the stage, since clock wires must stay as
# in 1.3; a signal net over one is routed again and counted.
set held 0
set shapes 0
set crossing_nets {}
set unrouted {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    $net setSpecial
    continue
  }
  set crossing {}
  $iterator begin $wire
  while {$crossing eq "" && [$iterator next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $low_layers} {
      set crossing [crossed_spare $shape]
    }
  }
  if {$crossing ne ""} {
    if {[dict exists $clock_nets [$net getName]]} {
      fail "clock net [$net getName] crosses spare $crossing in M1 to V2"
    }
    odb::dbWire_destroy $wire
    dict set changed [$net getName] $net
    lappend crossing_nets [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] nets with several pins had no wire, such as [lindex $unrouted 0]"
}
puts "spare_route: [llength $crossing_nets] signal nets cross spares in M1 to V2 and are routed again: $crossing_nets"
puts "spare_route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# ==============================================================================
# Routing
# ==============================================================================

# SPARE_SKIP_ROUTE leaves the tie nets unrouted, for the bad-input case on
# which the checks below must fail.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
if {[info exists ::env(SPARE_SKIP_ROUTE)] && $::env(SPARE_SKIP_ROUTE) eq "1"} {
  puts "spare_route: the tie nets are left unrouted"
} else {
  global_route
  detailed_route -output_drc $drc_report -verbose 1
}

# ==============================================================================
# Checks
# ==============================================================================

dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    fail "net $name has no wire after routing"
  }
}
if {![file exists $drc_report]} {
  fail "the router wrote no violation report"
}
if {[file size $drc_report] > 0} {
  fail "the router left violations, listed in $drc_report"
}

set channel [open [setting SPARE_NETS_OUT] w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open [setting SPARE_CROSSING_OUT] w]
puts $channel [join [lsort $crossing_nets] \n]
close $channel
write_def $def_out
puts "spare_route: [dict size $changed] nets routed, [llength $crossing_nets] of them existing"
exit 0
