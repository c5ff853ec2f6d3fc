# ==============================================================================
# metal_edit.tcl : spare cells of 1.4 rewired by the plan
# ==============================================================================

set script_name metal_edit
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set libraries  [readable [setting METAL_LIBS]]
set db_in      [lindex [readable [setting METAL_DB_IN]] 0]
set plan_file  [lindex [readable [setting METAL_PLAN]] 0]
set chains_in  [lindex [readable [setting METAL_CHAINS_IN]] 0]
set sdc_file   [lindex [readable [setting METAL_SDC]] 0]
set leaf_name  [setting METAL_LEAF]
set db_out     [setting METAL_DB_OUT]
set_thread_count [setting NUM_CORES]

foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_db $db_in} message]} {
  fail "cannot read $db_in: $message"
}
source [file join [setting PLATFORM_DIR] setRC.tcl]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Every cell of 1.4 with its master, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ==============================================================================
# Queries
# ==============================================================================

# odb keeps the escapes of a bracketed name; the plan has none.
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin {inst name} {
  set term [$inst findITerm $name]
  if {$term eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $term
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ==============================================================================
# Plan
# ==============================================================================

# Every reference is read before the first change, so that INSTANCE/PIN
# always means the net of 1.4.
set rows {}
set channel [open $plan_file]
set header_seen 0
foreach line [split [read -nonewline $channel] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    fail "unparsed plan line: $line"
  }
  lassign $fields cell pin_name connection purpose
  if {!$header_seen} {
    if {$fields ne {cell pin connection purpose}} {
      fail "the plan's header is $line"
    }
    set header_seen 1
    continue
  }
  set inst [instance $cell]
  set term [pin $inst $pin_name]
  if {[string match new:* $connection]} {
    set target [list new [string range $connection 4 end]]
  } elseif {[regexp {^(.+)/([A-Za-z0-9_]+)$} $connection -> source_cell source_pin]} {
    set net [[pin [instance $source_cell] $source_pin] getNet]
    if {$net eq "NULL"} {
      fail "$connection is on no net"
    }
    set target [list net $net]
  } else {
    fail "unparsed connection $connection"
  }
  lappend rows [list $inst $term $target $connection]
}
close $channel
if {[llength $rows] == 0} {
  fail "$plan_file holds no connection"
}

# A used spare must be one of 1.4, with its inputs on its cluster's tie
# net and its output open, and every signal pin planned.
set used [dict create]
foreach row $rows {
  lassign $row inst term
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[string match spare_*_tie $name]} {
    fail "the plan uses the tie cell $name"
  }
  dict lappend used $name [[$term getMTerm] getName]
  regexp {^spare_(c[0-9]+)_} $name -> cluster
  set net [$term getNet]
  if {[$term isOutputSignal]} {
    if {$net ne "NULL"} {
      fail "$name/[[$term getMTerm] getName] already drives [$net getName]"
    }
  } elseif {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
    fail "$name/[[$term getMTerm] getName] is not on its tie net spare_${cluster}_low"
  }
}
dict for {name pins} $used {
  foreach term [[instance $name] getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name [[$term getMTerm] getName]
    if {$pin_name ni $pins} {
      fail "the plan leaves $name/$pin_name out"
    }
    if {[llength [lsearch -all -exact $pins $pin_name]] > 1} {
      fail "the plan names $name/$pin_name twice"
    }
  }
}
puts "metal_edit: [llength $rows] connections of the plan, [dict size $used] spares used"

# ==============================================================================
# Connections
# ==============================================================================

set touched  [dict create]
set new_nets [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# The 1.4 final stage marked the spares and their tie nets so that no
# repair could touch them; the rewired ones are released here and marked
# again by the final stage.
foreach row $rows {
  lassign $row inst term target
  $inst setDoNotTouch 0
  if {[$term getNet] ne "NULL"} {
    [$term getNet] setDoNotTouch 0
  }
  if {[lindex $target 0] eq "net"} {
    [lindex $target 1] setDoNotTouch 0
  }
}

foreach row $rows {
  lassign $row inst term target connection
  lassign $target kind value
  if {$kind eq "new"} {
    if {![dict exists $new_nets $value]} {
      if {[$block findNet $value] ne "NULL"} {
        fail "new net $value exists in 1.4"
      }
      set net [odb::dbNet_create $block $value]
      if {$net eq "NULL"} {
        fail "cannot create net $value"
      }
      $net setSigType SIGNAL
      dict set new_nets $value $net
    }
    set net [dict get $new_nets $value]
  } else {
    set net $value
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}

# Clock nets other than the planned leaf keep their wiring
set clock_nets_touched {}
dict for {name net} $touched {
  if {[$net isSpecial]} {
    fail "changed net $name is special"
  }
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* $name]} {
    lappend clock_nets_touched $name
  }
}
if {$clock_nets_touched ne [list $leaf_name]} {
  fail "the clock nets changed are {$clock_nets_touched}, not $leaf_name alone"
}

# No pin of a used spare may stay on a tie net, and no net may be left
# without a driver or a load
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "net $name has $drivers drivers after the change"
  }
  if {$loads == 0 && ![string match spare_*_low $name]} {
    fail "net $name drives nothing after the change"
  }
}

# ==============================================================================
# Cells of 1.4
# ==============================================================================

set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  incr count
  if {![dict exists $start_cells $name]} {
    fail "$name was added"
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name was resized from $master"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    fail "$name moved"
  }
}
if {$count != [dict size $start_cells]} {
  fail "[expr {[dict size $start_cells] - $count}] cells were removed"
}

# Changed nets lose their wires and the routing stage lays them again,
# except the leaf of the new register, which keeps its 1.4 wiring for the
# router to extend to the new clock pin. Laid again from nothing, the leaf
# moved its other sinks by up to 3 ps at SS_eol.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $name ne $leaf_name} {
    odb::dbWire_destroy $wire
  }
}

# ==============================================================================
# Timing of the changed paths, on placement estimates
# ==============================================================================

estimate_parasitics -placement
foreach endpoint [list spare_c062_sdfh_0/D {u_table_port.read_word[2]$_DFF_P_/D} \
    {u_disposition.record[22]$_DFF_P_/D} {u_disposition.record_outcome[0]$_DFF_P_/D}] {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {[llength $pins] != 1} {
    fail "no pin $endpoint to time"
  }
  report_checks -path_delay max -to $pins -format full -fields {slew cap} -digits 1
}
report_checks -path_delay max -through [get_pins spare_c007_aoi21_0/A1] -format full -fields {slew cap} -digits 1

# ==============================================================================
# Outputs
# ==============================================================================

set channel [open [setting METAL_NETS_OUT] w]
foreach name [lsort [dict keys $touched]] {
  if {[dict exists $new_nets $name]} {
    set kind new
  } elseif {$name eq $leaf_name} {
    set kind extended
  } else {
    set kind existing
  }
  puts $channel $kind\t$name
}
close $channel

set channel [open [setting METAL_CELLS_OUT] w]
puts $channel "leaf $leaf_name"
foreach name [lsort [dict keys $used]] {
  set inst [instance $name]
  lassign [$inst getLocation] x y
  puts $channel [format "used %s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel

# Scan order: the new register goes before the element whose scan input it
# now drives, in that element's chain
set register {}
dict for {name pins} $used {
  set inst [instance $name]
  if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm SI] ne "NULL"} {
    lappend register $inst
  }
}
if {[llength $register] != 1} {
  fail "the plan uses [llength $register] spare flip-flops, not one"
}
set register [lindex $register 0]
set next {}
foreach term [[[pin $register QN] getNet] getITerms] {
  if {[[$term getMTerm] getName] eq "SI" && [$term getInst] ne $register} {
    lappend next [plain [[$term getInst] getName]]
  }
}
if {[llength $next] != 1} {
  fail "[$register getName] feeds [llength $next] scan inputs"
}
set next [lindex $next 0]
set channel [open $chains_in]
set lines [split [read -nonewline $channel] \n]
close $channel
set next_chain {}
foreach line $lines {
  lassign [split $line \t] chain clock position name
  if {$name eq $next} {
    set next_chain $chain
    set next_position $position
  }
}
if {$next_chain eq ""} {
  fail "$next is in no chain of $chains_in"
}
set output {}
foreach line $lines {
  lassign [split $line \t] chain clock position name
  if {$name eq $next} {
    lappend output [join [list $chain $clock $position [$register getName]] \t]
  }
  if {$chain eq $next_chain && [string is integer -strict $position] && $position >= $next_position} {
    set line [join [list $chain $clock [expr {$position + 1}] $name] \t]
  }
  lappend output $line
}
set channel [open [setting METAL_CHAINS_OUT] w]
puts $channel [join $output \n]
close $channel
puts "metal_edit: [$register getName] enters chain $next_chain at position $next_position, before $next"

puts [format "metal_edit: %d nets changed, %d of them new; 0 cells added, removed, moved or resized" \
  [dict size $touched] [dict size $new_nets]]
write_db $db_out
exit 0
