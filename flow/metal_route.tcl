# ==============================================================================
# metal_route.tcl : changed nets routed with every other wire held
# ==============================================================================

set script_name metal_route
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set db_in      [lindex [readable [setting METAL_DB_IN]] 0]
set nets_file  [lindex [readable [setting METAL_NETS]] 0]
set def_out    [setting METAL_DEF_OUT]
set drc_report [setting METAL_DRC]
set_thread_count [setting NUM_CORES]

if {[catch {read_db $db_in} message]} {
  fail "cannot read $db_in: $message"
}
set block [ord::get_db_block]

set channel [open $nets_file]
set changed [dict create]
foreach line [split [read -nonewline $channel] \n] {
  lassign [split $line \t] kind name
  set net [$block findNet $name]
  if {$net eq "NULL" || $kind ni {new existing extended}} {
    fail "no net $name ($kind)"
  }
  if {$kind eq "extended" && [$net getWire] eq "NULL"} {
    fail "extended net $name has lost its wire"
  }
  if {$kind ne "extended" && [$net getWire] ne "NULL"} {
    fail "changed net $name still has a wire"
  }
  dict set changed $name $net
}
close $channel
if {[dict size $changed] == 0} {
  fail "$nets_file names no net"
}

# ==============================================================================
# Held wires
# ==============================================================================

# Every other net becomes special in this session, its wires special
# shapes, so the router lays only the changed nets around them and can
# neither move a neighbour nor release one. Only the changed nets' wiring
# goes back into the layout; this database is thrown away.
set held 0
set shapes 0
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
puts "metal_route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# ==============================================================================
# Routing
# ==============================================================================

# METAL_SKIP_ROUTE leaves the changed nets unrouted, for the bad-input case
# on which the checks below must fail.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
if {[info exists ::env(METAL_SKIP_ROUTE)] && $::env(METAL_SKIP_ROUTE) eq "1"} {
  puts "metal_route: the changed nets are left unrouted"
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

set channel [open [setting METAL_NETS_OUT] w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
write_def $def_out
puts "metal_route: [dict size $changed] nets routed, no other net released"
exit 0
