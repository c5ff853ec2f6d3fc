# ==============================================================================
# cts.tcl : macro leaves, scan order, AXI insertion and port budgets
# ==============================================================================

set block  [ord::get_db_block]
set leaf   BUFx4_ASAP7_75t_SL

# A 25 fF macro clock pin on a shared leaf breaks the clock slew limit, so
# each macro gets a buffer of its own behind its clock gate.
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
    continue
  }
  insert_buffer -buffer_cell $leaf -load_pins [get_pins "[$inst getName]/clk"] \
    -buffer_name macro_clock_leaf -net_name macro_clock_leaf
  incr added
}
puts "cts: $added macro clock leaf buffers added"

source [file join [file dirname [info script]] scan_reorder.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# AXI clock insertion
# ==============================================================================

# Middle of the early and the late arrival of the rising edge at the slow
# corner, averaged over the given register clock pins
proc mean_arrival {clock pins} {
  set head "($clock ^) r "
  set sum   0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 941 "cts: no arrival of $clock at the registers where the clocks meet"
  }
  return [expr {$sum / $count}]
}

# Clock pins of the core_clk registers on paths to and from axi_clk, and of
# every axi_clk register
proc crossing_registers {} {
  set axi_pins  [all_registers -clock axi_clk -edge_triggered -clock_pins]
  set axi_data  [all_registers -clock axi_clk -edge_triggered -data_pins]
  set core_pins [dict create]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    dict set core_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set axi_side  {}
  set core_side {}
  foreach pin [get_fanin -to $axi_data -startpoints_only] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $core_pins $cell]} {
      lappend core_side [dict get $core_pins $cell]
    }
  }
  set axi_outputs [get_pins -of_objects [get_cells -of_objects $axi_pins] -filter "direction == output"]
  foreach pin [get_fanout -from $axi_outputs -endpoints_only] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $core_pins $cell]} {
      lappend core_side [dict get $core_pins $cell]
    }
  }
  foreach pin $axi_pins {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
      lappend axi_side $pin
    }
  }
  return [list [lsort -unique $core_side] $axi_side]
}

# axi_clk comes from the same generator as core_clk and rises with it, but
# its tree serves 362 registers against 13,000 and arrives sooner. Buffers
# go in ahead of its root until the registers where the two clocks meet are
# clocked together within half a buffer. The axi_clk side is taken whole,
# since its registers lie within a few ps of each other.
lassign [crossing_registers] core_side axi_side
set delay_cell BUFx4_ASAP7_75t_SL
set axi_port   [$block findBTerm axi_clk]
set root_box   {}
foreach term [[$axi_port getNet] getITerms] {
  set root_box [[$term getInst] getBBox]
}
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]

set core_mean [mean_arrival core_clk $core_side]
set axi_mean  [mean_arrival axi_clk $axi_side]
set step      0.0
set inserted  0
puts [format "cts: %d core_clk and %d axi_clk registers meet, arrivals %.1f and %.1f ps" \
  [llength $core_side] [llength $axi_side] $core_mean $axi_mean]
while {$core_mean - $axi_mean > $step / 2.0 && $inserted < 16} {
  insert_buffer -buffer_cell $delay_cell -net [get_nets [[$axi_port getNet] getName]] \
    -location [list $root_x $root_y] -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
  set later [mean_arrival axi_clk $axi_side]
  set step  [expr {$later - $axi_mean}]
  set axi_mean $later
  incr inserted
}
puts [format "cts: %d buffers ahead of the axi_clk tree, arrivals %.1f and %.1f ps" \
  $inserted $core_mean $axi_mean]

# ==============================================================================
# East input registers
# ==============================================================================

# The east inputs' budget counts from the reference register's late arrival,
# and the registers that capture them take their early one, with no credit
# for the tree that both share (record R20). The lane registers that the
# ready inputs reach were clocked about 15 ps before the mean, which failed
# the 666 ps period by 11 ps, so each leaf's group of them that is early gets
# buffers of its own ahead of their clock pins.
# Their outputs leave the block with over 70 ps to spare.
set core_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set core_mean [mean_arrival core_clk $core_pins]

set groups [dict create]
foreach pin [get_fanout -from [get_ports {rep_ready* disp_ready}] -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  dict set groups $net [get_full_name $clock_pin] $clock_pin
}

# A buffer serves at most 16 clock pins, which keeps its delay near 20 ps
# and its edge sharp.
set delayed 0
set east_delay_cell BUFx4_ASAP7_75t_SL
dict for {net members} $groups {
  set pins [dict values $members]
  if {$core_mean - [mean_arrival core_clk $pins] < 3.0} {
    continue
  }
  for {set first 0} {$first < [llength $pins]} {incr first 16} {
    insert_buffer -buffer_cell $east_delay_cell -load_pins [lrange $pins $first [expr {$first + 15}]] \
      -buffer_name east_clock_delay -net_name east_clock_delay
  }
  incr delayed [llength $pins]
}
estimate_parasitics -placement

set east_pins {}
dict for {net members} $groups {
  lappend east_pins {*}[dict values $members]
}
puts [format "cts: %d of %d east input registers delayed, arrivals %.1f ps against %.1f ps for all" \
  $delayed [llength $east_pins] [mean_arrival core_clk $east_pins] $core_mean]

# ==============================================================================
# Port budgets
# ==============================================================================

# The port budgets in the SDC count from the mean clock arrival at the
# registers, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Repair
# ==============================================================================

repair_timing_helper -setup
source [file join [file dirname [info script]] .. tools hold_repair.tcl]
detailed_placement
check_placement -verbose
