# ==============================================================================
# eco_route.tcl : route the ECO's nets with every other wire held
# ==============================================================================

set script_name eco_route
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set db_in      [lindex [readable [setting ECO_DB_IN]] 0]
set nets_file  [lindex [readable [setting ECO_NETS]] 0]
set def_out    [setting ECO_DEF_OUT]
set drc_report [setting ECO_DRC]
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
    fail "changed net $name still has a wire"
  }
  dict set changed $name $net
}
close $channel

# New cells stand where 1.2 had fill, under wires of other nets. Those
# nets' wires in the lower layers over a new cell block the router's way
# into its pins, so such nets are routed again as well.
set cells_file [lindex [readable [setting ECO_CELLS]] 0]
set boxes {}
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
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $channel
set low_layers {M1 V1 M2 V2}

# ==============================================================================
# Held wires
# ==============================================================================

# The router moves neighbours and clock trunks near the nets it lays, and
# the port registers stand close to the skew bar at 666 ps. In this
# session every other net becomes special, its wires special shapes, so
# that the router lays only the changed nets around them. Only those nets'
# wiring is taken back into the layout (eco_splice.py); this database is
# thrown away.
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
  set crossing 0
  $iterator begin $wire
  while {!$crossing && [$iterator next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $low_layers} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        set crossing 1
        break
      }
    }
  }
  if {$crossing} {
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
puts "eco_route: [llength $crossing_nets] nets cross new cells in M1 to M2 and are routed again: $crossing_nets"
puts "eco_route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# ==============================================================================
# Routing
# ==============================================================================

# ECO_SKIP_ROUTE leaves the changed nets unrouted, for the bad-input case
# on which the checks below must fail.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
if {[info exists ::env(ECO_SKIP_ROUTE)] && $::env(ECO_SKIP_ROUTE) eq "1"} {
  puts "eco_route: the changed nets are left unrouted"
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

set channel [open [setting ECO_NETS_OUT] w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
write_def $def_out
puts "eco_route: [dict size $changed] nets routed"
exit 0
