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
set widened 0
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
  # A held net loses its non-default rule, so its wires are drawn wider by
  # the rule's extra spacing, or the new wires would pass the clock trunks
  # at the LEF's spacing. These shapes never leave this session.
  set rule [$net getNonDefaultRule]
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
      set layer [$shape getTechLayer]
      set extra 0
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set extra [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
        }
      }
      if {$extra > 0} {
        incr widened
      }
      odb::dbSBox_create $special $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
        [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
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
puts "metal_route: $held nets held with $shapes shapes, $widened of them widened by a non-default rule, [dict size $changed] nets to route"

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
# Held nets of a non-default rule, drawn wider, can meet other held nets in
# this session only; a violation counts when a changed net is among its
# sources.
set channel [open $drc_report]
set report [read $channel]
close $channel
set violations 0
set held_only 0
foreach block [lrange [split [string map [list "violation type:" "\x01"] $report] "\x01"] 1 end] {
  if {![regexp {srcs:([^\n]*)} $block -> sources]} {
    fail "unparsed violation in $drc_report: [string range $block 0 80]"
  }
  set ours 0
  foreach source $sources {
    if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
      set ours 1
    }
  }
  if {$ours} {
    incr violations
  } else {
    incr held_only
  }
}
if {$violations > 0} {
  fail "the router left $violations violations on the changed nets, listed in $drc_report"
}
puts "metal_route: 0 violations on the changed nets, $held_only between held nets widened in this session"


set channel [open [setting METAL_NETS_OUT] w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
write_def $def_out
puts "metal_route: [dict size $changed] nets routed, no other net released"
exit 0
