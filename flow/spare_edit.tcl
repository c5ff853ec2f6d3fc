# ==============================================================================
# spare_edit.tcl : spare clusters placed and tied on 1.3
# ==============================================================================

set script_name spare_edit
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set db_in      [lindex [readable [setting SPARE_DB_IN]] 0]
set plan_file  [lindex [readable [setting SPARE_PLAN]] 0]
set db_out     [setting SPARE_DB_OUT]
set nets_out   [setting SPARE_NETS_OUT]
set cells_out  [setting SPARE_CELLS_OUT]
set fill_cells [setting FILL_CELLS]
set_thread_count [setting NUM_CORES]

if {[catch {read_db $db_in} message]} {
  fail "cannot read $db_in: $message"
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} $master]
}

# Where each cell of 1.3 stands, and its master
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
}

# Fill cells by row, and the spans that 1.3's fill covers
set fill_rows [dict create]
set fill_spans [dict create]
foreach inst [$block getInsts] {
  if {[is_fill [master_of $inst]]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] $inst
    dict lappend fill_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# ==============================================================================
# Plan
# ==============================================================================

set channel [open $plan_file]
set header [gets $channel]
if {$header ne "cluster\tinstance\tmaster\tfunction\tx_um\ty_um\torient\tregion"} {
  fail "$plan_file has an unknown header"
}
set plan {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 8} {
    fail "unparsed plan line: $line"
  }
  lappend plan $fields
}
close $channel
if {[llength $plan] == 0} {
  fail "$plan_file lists no cells"
}

# ==============================================================================
# Spare cells in free sites
# ==============================================================================

# A spare goes only where the plan's site holds fill alone. The fill under
# it comes out; no other cell may lie there.
set added {}
set spare_spans [dict create]
set removed_fill {}
set rows_used {}
set clusters [dict create]
foreach entry $plan {
  lassign $entry cluster name master function x_um y_um orient region
  if {$orient ni {N S FN FS}} {
    fail "$name has orientation $orient"
  }
  if {![string match spare_* $name]} {
    fail "$name does not have the spare name pattern"
  }
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    fail "$name is already in the design"
  }
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set width [$lib_master getWidth]
  if {![dict exists $fill_rows $y]} {
    fail "$name: row $y_um holds no fill"
  }

  set covered 0
  foreach span [dict get $fill_spans $y] {
    lassign $span x0 x1
    if {$x1 > $x && $x0 < $x + $width} {
      incr covered [expr {min($x1, $x + $width) - max($x0, $x)}]
    }
  }
  if {$covered != $width} {
    fail "$name at ($x_um, $y_um) finds fill under [expr {$covered / double($dbu)}] of [expr {$width / double($dbu)}] um"
  }
  if {[dict exists $spare_spans $y]} {
    foreach span [dict get $spare_spans $y] {
      lassign $span x0 x1
      if {$x1 > $x && $x0 < $x + $width} {
        fail "$name overlaps another spare"
      }
    }
  }
  dict lappend spare_spans $y [list $x [expr {$x + $width}]]
  set kept {}
  foreach fill [dict get $fill_rows $y] {
    set box [$fill getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend removed_fill "[$fill getName] [master_of $fill]"
      odb::dbInst_destroy $fill
    } else {
      lappend kept $fill
    }
  }
  dict set fill_rows $y $kept

  set inst [odb::dbInst_create $block $lib_master $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name"
  }
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict lappend clusters $cluster [list $inst $function]
  if {$y ni $rows_used} {
    lappend rows_used $y
  }
}

# ==============================================================================
# Ties
# ==============================================================================

# One tie cell a cluster holds every input of its cells low, the
# flip-flop's clock, data, scan input and scan enable among them. Outputs
# stay open.
set tie_nets {}
dict for {cluster members} $clusters {
  set ties [lsearch -all -inline -index 1 $members tie]
  if {[llength $ties] != 1} {
    fail "cluster $cluster has [llength $ties] tie cells"
  }
  set tie [lindex $ties 0 0]
  set net [odb::dbNet_create $block spare_${cluster}_low]
  if {$net eq "NULL"} {
    fail "cannot create the tie net of $cluster"
  }
  set outputs 0
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
      incr outputs
    }
  }
  if {$outputs != 1} {
    fail "[$tie getName] has $outputs outputs"
  }
  set inputs 0
  foreach member $members {
    set inst [lindex $member 0]
    if {$inst eq $tie} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect $net
        incr inputs
      }
    }
  }
  $net setDoNotTouch 1
  lappend tie_nets [$net getName]
  puts "spare_edit: $cluster ties $inputs inputs"
}

# Marked, so that no repair, sizing or clean-up stage changes them
foreach inst $added {
  $inst setDoNotTouch 1
}

# ==============================================================================
# Fill and supplies
# ==============================================================================

filler_placement $fill_cells

# New fill takes names of its own, so that a name always means one cell
# and no fill matches the spare pattern.
set removed_names [dict create]
foreach entry $removed_fill {
  dict set removed_names [lindex $entry 0] 1
}
set fill_index 0
set new_fill {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill [master_of $inst]] && (![dict exists $start_cells $name] || [dict exists $removed_names $name])} {
    $inst rename fill_for_spare_$fill_index
    incr fill_index
  }
}

# Against 1.3: no cell moved, turned or resized, and fill only in the rows
# that the spares use
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [master_of $inst]
  dict set seen $name 1
  if {[dict exists $start_cells $name] && ![string match fill_for_spare_* $name]} {
    lassign [dict get $start_cells $name] start_master start_place start_orient
    if {$start_master ne $master} {
      fail "$name was resized from $start_master to $master"
    }
    if {$start_place ne [$inst getLocation] || $start_orient ne [$inst getOrient]} {
      fail "$name moved from $start_place to [$inst getLocation]"
    }
  } elseif {[is_fill $master]} {
    lassign [$inst getLocation] x y
    if {$y ni $rows_used} {
      fail "fill $name was added at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]), in a row that no spare uses"
    }
    lappend new_fill "$name $master"
  } elseif {$inst ni $added} {
    fail "$name ($master) was added outside the plan"
  }
}
dict for {name entry} $start_cells {
  if {![dict exists $seen $name] && [lsearch -exact -index 0 $removed_fill $name] < 0} {
    fail "$name ([lindex $entry 0]) was removed"
  }
}
# The 1.3 database was read back from DEF, which keeps no supply rules, so
# they are given again before the new cells are joined to the rails.
# SPARE_SKIP_SUPPLY_RULES leaves them out, for the bad-input case on which
# the check below must fail.
if {![info exists ::env(SPARE_SKIP_SUPPLY_RULES)] || $::env(SPARE_SKIP_SUPPLY_RULES) ne "1"} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && ![string match fill_for_spare_* [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      fail "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
    }
  }
}
check_placement

# ==============================================================================
# Outputs
# ==============================================================================

set channel [open $nets_out w]
puts $channel [join [lsort $tie_nets] \n]
close $channel

set channel [open $cells_out w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $channel [format "added %s %s %.3f %.3f" [$inst getName] [master_of $inst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach entry $removed_fill {
  puts $channel "removed_fill $entry"
}
foreach entry $new_fill {
  puts $channel "added_fill $entry"
}
close $channel

puts [format "spare_edit: %d cells added in %d clusters, %d fill cells removed and %d added, %d tie nets" \
  [llength $added] [dict size $clusters] [llength $removed_fill] [llength $new_fill] [llength $tie_nets]]
write_db $db_out
exit 0
