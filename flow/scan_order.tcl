# ==============================================================================
# scan_order.tcl : order of flops along a scan chain
# ==============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain takes a strip of the core, runs north on its west half and back
# south on its east half, so that both ends lie near the scan pins. Flops on
# one clock net stay together, since the tree clocks them alike, and a chain
# link between two branches of the tree needs hold buffers.
proc strip_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend groups [$net getName] $flop
  }

  set placed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    lappend placed [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  set by_x  [lsort -integer -index 1 $placed]
  set half  [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]

  set order {}
  foreach group $north {
    foreach flop [lsort -integer -index 2 [lindex $group 0]] {
      lappend order [lindex $flop 0]
    }
  }
  foreach group $south {
    foreach flop [lsort -integer -decreasing -index 2 [lindex $group 0]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}
