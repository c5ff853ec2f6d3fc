# ==============================================================================
# eco_edit.tcl : MISS_DROP netlist edit and placement on 1.2
# ==============================================================================

set script_name eco_edit
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set libraries  [readable [setting ECO_LIBS]]
set db_in      [lindex [readable [setting ECO_DB_IN]] 0]
set chains_in  [lindex [readable [setting ECO_CHAINS_IN]] 0]
set sdc_file   [lindex [readable [setting ECO_SDC]] 0]
set db_out     [setting ECO_DB_OUT]
set nets_out   [setting ECO_NETS_OUT]
set chains_out [setting ECO_CHAINS_OUT]
set cells_out  [setting ECO_CELLS_OUT]
set fill_cells [setting FILL_CELLS]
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

set db    [ord::get_db]
set block [ord::get_db_block]

# Where each cell of 1.2 stands, and its master
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ==============================================================================
# Queries
# ==============================================================================

proc instance {name} {
  set inst [$::block findInst $name]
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

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is not connected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The cell that drives a net, which must match one of the patterns
proc driver {net patterns} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      foreach pattern $patterns {
        if {[string match $pattern [master_of $inst]]} {
          return $inst
        }
      }
      fail "[$net getName] is driven by [$inst getName] ([master_of $inst]), not $patterns"
    }
  }
  fail "[$net getName] has no driving cell"
}

# Back from a pin through buffers and inverters to the first gate. Returns
# the gate and the number of inversions on the way.
proc gate_behind {inst name} {
  set net [pin_net $inst $name]
  set inversions 0
  while 1 {
    set source [driver $net {*}]
    set master [master_of $source]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [pin_net $source A]
    } elseif {[string match INV* $master]} {
      set net [pin_net $source A]
      incr inversions
    } else {
      return [list $source $inversions]
    }
  }
}

# ==============================================================================
# Existing logic that the change reads
# ==============================================================================

# CTRL.ENABLE: its register, the next-state gate behind its hold buffer and
# inverter, and the scan element that follows it.
set enable      [instance {u_table_port.enable$_DFFE_PP_}]
set enable_hold [driver [pin_net $enable D] {HB*}]
set enable_inv  [driver [pin_net $enable_hold A] {INV*}]
set enable_next [driver [pin_net $enable_inv A] {OA33*}]
set data_zero   [instance {u_axi_slave.request_data[0]$_DFFE_PP_}]
set data_one    [instance {u_axi_slave.request_data[1]$_DFFE_PP_}]
if {[pin_net $enable_next B2] ne [pin_net $data_zero QN]} {
  fail "[$enable_next getName]/B2 does not read request_data\[0\]"
}
set enable_out  [pin_net $enable QN]

# MISS_DROP takes the leaf and the scan place of CTRL's read-back register,
# whose leaf clocks no port register (eco_leaf.tcl checks it before this
# stage); ENABLE's leaf also clocks header input registers.
set leaf_register [instance {u_table_port.read_word[0]$_DFF_P_}]
set leaf          [pin_net $leaf_register CLK]
set scan_before   [pin_net $leaf_register QN]
set scan_next     {}
foreach term [$scan_before getITerms] {
  if {[[$term getMTerm] getName] eq "SI"} {
    lappend scan_next [$term getInst]
  }
}
if {[llength $scan_next] != 1} {
  fail "[$leaf_register getName] feeds [llength $scan_next] scan inputs"
}
set scan_next [lindex $scan_next 0]

# Read-back of CTRL: the read word's bit 1 and the address decode that
# selects ENABLE into bit 0, paired with ENABLE's output in one product.
set read_one [instance {u_table_port.read_word[1]$_DFF_P_}]
set address_one {}
foreach term [$enable_out getITerms] {
  set inst [$term getInst]
  if {[string match AO221* [master_of $inst]] && [[$term getMTerm] getName] eq "B1"} {
    lappend address_one [pin_net $inst B2]
  }
}
if {[llength $address_one] != 1} {
  fail "found [llength $address_one] read-back products of CTRL.ENABLE"
}
set address_one [lindex $address_one 0]

# Outcome bit 0 (punt) of the record and of the outcome register: both
# must come from one gate with no net inversion.
set record_punt  [instance {u_disposition.record[22]$_DFF_P_}]
set outcome_punt [instance {u_disposition.record_outcome[0]$_DFF_P_}]
lassign [gate_behind $record_punt D] punt_gate record_inversions
lassign [gate_behind $outcome_punt D] outcome_gate outcome_inversions
if {$punt_gate ne $outcome_gate || $record_inversions % 2 || $outcome_inversions % 2} {
  fail "record\[22\] and record_outcome\[0\] do not share one punt gate"
}

# Reason bits 1 (inverted, as the register gives it) and 2 (true) of the
# compared header. Bit 2 comes from the first inverter behind its register,
# past any buffers.
set reason_one   [pin_net [instance {u_route_lookup.compare_reason[1]$_DFF_P_}] QN]
set reason_two   {}
set queue        [list [pin_net [instance {u_route_lookup.compare_reason[2]$_DFF_P_}] QN]]
while {[llength $queue] > 0 && $reason_two eq ""} {
  set queue [lassign $queue net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match INV* [master_of $inst]]} {
      set reason_two [pin_net $inst Y]
      break
    }
    if {[string match BUF* [master_of $inst]]} {
      lappend queue [pin_net $inst Y]
    }
  }
}
if {$reason_two eq ""} {
  fail "compare_reason\[2\] has no inverter"
}


# ==============================================================================
# New cells
# ==============================================================================

set added {}
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_cell {master name} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name"
  }
  lappend ::added $inst
  return $inst
}

set created_nets {}
proc new_net {name} {
  lappend ::created_nets $name
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  touch $net
  return $net
}

proc join_pin {inst pin_name net} {
  set term [pin $inst $pin_name]
  if {[$term getNet] ne "NULL"} {
    touch [$term getNet]
    $term disconnect
  }
  $term connect $net
  touch $net
}

# MISS_DROP register, next to ENABLE on its leaf and scan chain. Its next
# state copies ENABLE's with request_data[1] in place of bit 0.
set miss_drop      [new_cell [master_of $enable] {u_table_port.miss_drop$_DFFE_PP_}]
set miss_drop_next [new_cell [master_of $enable_next] eco_miss_drop_next]
set miss_drop_inv  [new_cell [master_of $enable_inv] eco_miss_drop_next_inv]
set miss_drop_hold [new_cell [master_of $enable_hold] eco_miss_drop_hold]
set miss_drop_out  [new_net eco_net_miss_drop_n]
set next_net       [new_net eco_net_miss_drop_next]
set next_inv_net   [new_net eco_net_miss_drop_next_inv]
set d_net          [new_net eco_net_miss_drop_d]

# request_data[1] drives a scan input and an inverter beside it; the new
# gate beside CTRL's logic is 65 um away and takes a buffer of its own.
set data_buffer [new_cell BUFx2_ASAP7_75t_L eco_request_data_1_buffer]
set data_net    [new_net eco_net_request_data_1]
join_pin $data_buffer A [pin_net $data_one QN]
join_pin $data_buffer Y $data_net

join_pin $miss_drop      QN  $miss_drop_out
join_pin $miss_drop      CLK $leaf
join_pin $miss_drop      SE  [pin_net $leaf_register SE]
join_pin $miss_drop      D   $d_net
join_pin $miss_drop_hold A   $next_inv_net
join_pin $miss_drop_hold Y   $d_net
join_pin $miss_drop_inv  A   $next_net
join_pin $miss_drop_inv  Y   $next_inv_net
join_pin $miss_drop_next A1  $miss_drop_out
join_pin $miss_drop_next A2  [pin_net $enable_next A2]
join_pin $miss_drop_next A3  [pin_net $enable_next A3]
join_pin $miss_drop_next B1  [pin_net $enable_next B1]
join_pin $miss_drop_next B2  $data_net
join_pin $miss_drop_next B3  [pin_net $enable_next B3]
join_pin $miss_drop_next Y   $next_net

# Scan: the read-back register, MISS_DROP, then its old successor
join_pin $miss_drop SI $scan_before
join_pin $scan_next SI $miss_drop_out

# Read-back: bit 1 of the read word is also set when CTRL is read with
# MISS_DROP at 1. The old next state is 0 at that address.
set miss_drop_true [new_cell INVx1_ASAP7_75t_L eco_miss_drop_true]
set readback       [new_cell AO21x1_ASAP7_75t_L eco_read_word_1]
set read_old       [pin_net $read_one D]
set true_net       [new_net eco_net_miss_drop]
set read_net       [new_net eco_net_read_word_1]
join_pin $miss_drop_true A  $miss_drop_out
join_pin $miss_drop_true Y  $true_net
join_pin $readback       A1 $address_one
join_pin $readback       A2 $true_net
join_pin $readback       B  $read_old
join_pin $readback       Y  $read_net
join_pin $read_one       D  $read_net

# Outcome: punt now needs MISS_DROP at 0 or reason 5. Among the punts of
# 1.2 (reasons 5 and 7, and 7 also where the compared reason is 0), only
# reason 5 has bit 1 clear and bit 2 set.
set proto      [new_cell AND2x2_ASAP7_75t_SL eco_outcome_proto]
set punt       [new_cell OA21x2_ASAP7_75t_SL eco_outcome_punt]
set proto_net  [new_net eco_net_outcome_proto]
set punt_old   [pin_net $punt_gate Y]
set punt_from  [new_net eco_net_outcome_punt_from]
join_pin $proto     A  $reason_one
join_pin $proto     B  $reason_two
join_pin $proto     Y  $proto_net
join_pin $punt_gate Y  $punt_from
join_pin $punt      B  $punt_from
join_pin $punt      A1 $miss_drop_out
join_pin $punt      A2 $proto_net
join_pin $punt      Y  $punt_old

# ==============================================================================
# Placement in free sites
# ==============================================================================

# The 1.2 rows hold no spare cells and no empty site: fill and decap cells
# cover every free site. A new cell takes the run of fill cells nearest to
# where its pins are, and those fill cells are taken out.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [master_of $inst]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set fill_names [dict create]
dict for {row_y fills} $fill_rows {
  foreach fill $fills {
    dict set fill_names [[lindex $fill 2] getName] 1
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill {}
set fill_rows_used {}

proc place_in_fill {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y fills} $::fill_rows {
    set distance_y [expr {abs($row_y - $y)}]
    if {$distance_y > 20 * $::row_height} {
      continue
    }
    set fills [lsort -integer -index 0 $fills]
    set run_start -1
    set run_end -1
    foreach fill [concat $fills [list {-1 0 {}}]] {
      lassign $fill fill_x fill_width
      if {$fill_x == $run_end} {
        set run_end [expr {$fill_x + $fill_width}]
        continue
      }
      if {$run_end - $run_start >= $width && $run_start >= 0} {
        set start [expr {$x - $width / 2}]
        set start [expr {$run_start + round(double($start - $run_start) / $::site_width) * $::site_width}]
        set start [expr {max($run_start, min($start, $run_end - $width))}]
        set cost  [expr {abs($start + $width / 2 - $x) + $distance_y}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $start]
        }
      }
      set run_start $fill_x
      set run_end [expr {$fill_x + $fill_width}]
    }
  }
  if {$best eq ""} {
    fail "no free run of fill cells for [$inst getName]"
  }
  lassign $best cost row_y start

  # Fill cells under the new cell come out; the rest of the row stays.
  set kept {}
  set orient {}
  foreach fill [dict get $::fill_rows $row_y] {
    lassign $fill fill_x fill_width fill_inst
    if {$fill_x + $fill_width > $start && $fill_x < $start + $width} {
      set orient [$fill_inst getOrient]
      lappend ::removed_fill "[$fill_inst getName] [master_of $fill_inst]"
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_rows $row_y $kept
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  if {$row_y ni $::fill_rows_used} {
    lappend ::fill_rows_used $row_y
  }
  puts [format "eco_edit: %-36s %-22s at (%.3f, %.3f) %s, %.1f um from its pins" [$inst getName] \
    [master_of $inst] [expr {$start / 1000.0}] [expr {$row_y / 1000.0}] $orient [expr {$cost / 1000.0}]]
}

# Each new cell goes beside the existing cell whose logic it copies or
# extends.
foreach {inst beside} [list \
    $miss_drop      $leaf_register \
    $miss_drop_next $enable_next \
    $miss_drop_inv  $enable_inv \
    $miss_drop_hold $enable_hold \
    $miss_drop_true $leaf_register \
    $data_buffer    $data_one \
    $readback       $read_one \
    $punt           $punt_gate \
    $proto          $punt_gate] {
  lassign [$beside getLocation] x y
  place_in_fill $inst $x $y
}

# ==============================================================================
# Buffers on the long branch
# ==============================================================================

# MISS_DROP lies beside the CTRL logic at the north edge, and the punt
# gate beside the record logic near the south edge, about 320 um apart.
# The branch to the punt gate runs east and then south through buffers at
# most BUFFER_STEP apart. The repair of the layout flow is not used here:
# it legalizes by moving thousands of neighbours and exchanges fill.
set step [expr {round([setting ECO_BUFFER_STEP_UM] * 1000)}]
lassign [$miss_drop getLocation] start_x start_y
lassign [$punt getLocation] end_x end_y
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set branch_net $miss_drop_out
set index 0
for {set distance 0} {$distance < $length - $step / 2} {incr distance $step} {
  if {$distance <= abs($end_x - $start_x)} {
    set x [expr {$start_x + ($end_x > $start_x ? $distance : -$distance)}]
    set y $start_y
  } else {
    set x $end_x
    set rest [expr {$distance - abs($end_x - $start_x)}]
    set y [expr {$start_y + ($end_y > $start_y ? $rest : -$rest)}]
  }
  set buffer [new_cell [setting ECO_BUFFER_CELL] eco_miss_drop_buffer_$index]
  set buffer_net [new_net eco_net_miss_drop_branch_$index]
  join_pin $buffer A $branch_net
  join_pin $buffer Y $buffer_net
  place_in_fill $buffer $x $y
  if {$index == 0} {
    set first_branch $buffer_net
  }
  set branch_net $buffer_net
  incr index
}
join_pin $punt A1 $branch_net

# The first buffer also takes MISS_DROP's own next-state gate, 40 um away
# beside CTRL's logic, so the register's output stays short.
join_pin $miss_drop_next A1 $first_branch
puts "eco_edit: $index buffers over [expr {$length / 1000.0}] um to the punt gate"

# ==============================================================================
# Fill, supplies and wires
# ==============================================================================

filler_placement $fill_cells
# New fill can take the name of a fill cell that came out. It is renamed,
# so that a name always means one cell.
set removed_names [dict create]
foreach entry $removed_fill {
  dict set removed_names [lindex $entry 0] 1
}
set fill_index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [master_of $inst]] && (![dict exists $start_cells $name] || [dict exists $removed_names $name])} {
    $inst rename eco_fill_$fill_index
    incr fill_index
  }
}

# Against 1.2: no cell moved or resized, and fill only in the rows that
# the new cells use
set new_fill {}
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [master_of $inst]
  dict set seen $name 1
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] start_master start_place
    if {$start_master ne $master} {
      fail "$name was resized from $start_master to $master"
    }
    if {$start_place ne [$inst getLocation]} {
      fail "$name moved from $start_place to [$inst getLocation]"
    }
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    lassign [$inst getLocation] x y
    if {$y ni $fill_rows_used} {
      fail "fill $name was added at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]), in a row that no new cell uses"
    }
    lappend new_fill "$name $master"
  } elseif {$inst ni $added} {
    fail "$name ($master) was added outside the change"
  }
}
dict for {name entry} $start_cells {
  if {![dict exists $seen $name] && [lsearch -exact -index 0 $removed_fill $name] < 0} {
    fail "$name ([lindex $entry 0]) was removed"
  }
}
global_connect

# Changed nets lose their wires; the routing stage lays them again
dict for {name net} $touched {
  if {[$net isSpecial]} {
    fail "changed net $name is special"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

check_placement

# ==============================================================================
# Timing of the changed paths, on placement estimates
# ==============================================================================

estimate_parasitics -placement
foreach inst [list $miss_drop $read_one $record_punt $outcome_punt] {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  report_checks -path_delay max -to [get_pins $name/D] -format full -digits 1
}
report_checks -path_delay max -from [get_pins {u_table_port.miss_drop$_DFFE_PP_/CLK}] -digits 1

# ==============================================================================
# Outputs
# ==============================================================================

set channel [open $nets_out w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel

set channel [open $cells_out w]
puts $channel "leaf [$leaf getName]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $channel [format "added %s %s %.3f %.3f" [$inst getName] [master_of $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach entry $removed_fill {
  puts $channel "removed_fill $entry"
}
foreach entry $new_fill {
  puts $channel "added_fill $entry"
}
close $channel

# Scan order: MISS_DROP follows the read-back register in its chain
# odb keeps the escapes of a bracketed name; the chain table has none.
set register_name [string map {\\ {}} [$leaf_register getName]]
set channel [open $chains_in]
set lines [split [read -nonewline $channel] \n]
close $channel
set output {}
set chain_of_register {}
set position_of_register {}
foreach line $lines {
  lassign [split $line \t] chain clock position name
  if {$name eq $register_name} {
    set chain_of_register $chain
    set position_of_register $position
  }
}
if {$chain_of_register eq ""} {
  fail "$register_name is in no chain of $chains_in"
}
foreach line $lines {
  lassign [split $line \t] chain clock position name
  if {$chain eq $chain_of_register && [string is integer -strict $position] && $position > $position_of_register} {
    set line [join [list $chain $clock [expr {$position + 1}] $name] \t]
  }
  lappend output $line
  if {$name eq $register_name} {
    lappend output [join [list $chain $clock [expr {$position + 1}] [$miss_drop getName]] \t]
  }
}
set channel [open $chains_out w]
puts $channel [join $output \n]
close $channel

puts [format "eco_edit: %d cells added, %d fill cells removed and %d added, %d nets to route" \
  [llength $added] [llength $removed_fill] [llength $new_fill] [dict size $touched]]
write_db $db_out
exit 0
