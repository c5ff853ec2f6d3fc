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
source [file join [file dirname [info script]] port_buffers.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Clock middles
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

# ==============================================================================
# Core and AXI clock middles
# ==============================================================================

# Delay buffers go in ahead of a clock's root, above every branch, where
# the derates of launch and capture cancel, until the mean arrival of the
# given clock pins on placement estimates reaches the aim. The last buffer's
# size is then chosen, or the buffer taken out, for the mean nearest the
# aim, so the aim is met within a few ps rather than half a buffer.
proc pad_root {clock pins aim} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $clock]
  set box   {}
  foreach term [[$port getNet] getITerms] {
    set box [[$term getInst] getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]

  set mean  [mean_arrival $clock $pins]
  set count 0
  while {$mean < $aim && $count < 12} {
    set before   $mean
    set port_net [[$port getNet] getName]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $port_net] \
      -location [list $x $y] -buffer_name ${clock}_delay -net_name ${clock}_delay
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets $port_net]]]
    if {[llength $buffer] != 1} {
      utl::error FLW 942 "cts: the $clock port drives [llength $buffer] cells after a delay buffer went in"
    }
    incr count
    estimate_parasitics -placement
    set mean [mean_arrival $clock $pins]
    if {$mean < $aim} {
      continue
    }

    set best_cell BUFx12f_ASAP7_75t_SL
    set best_miss [expr {abs($mean - $aim)}]
    foreach cell {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set miss [expr {abs([mean_arrival $clock $pins] - $aim)}]
      if {$miss < $best_miss} {
        set best_cell $cell
        set best_miss $miss
      }
    }
    replace_cell $buffer $best_cell
    if {abs($before - $aim) < $best_miss} {
      set inst    [$block findInst [get_full_name $buffer]]
      set in_net  [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      foreach term [$out_net getITerms] {
        if {[$term getInst] ne $inst} {
          $term disconnect
          $term connect $in_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr count -1
    }
    estimate_parasitics -placement
    set mean [mean_arrival $clock $pins]
    break
  }
  return [list $count $mean]
}

# The chip's tree balances against the middles of release 1.0, and the same
# GDS serves both grades, so the core tree's middle is held to them: its
# registers' mean on placement estimates is brought to CLOCK_MIDDLE_PS.
set sample {}
set index 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {$index % 8 == 0} {
    lappend sample $pin
  }
  incr index
}
set built [mean_arrival core_clk $sample]
lassign [pad_root core_clk $sample $::env(CLOCK_MIDDLE_PS)] padded middle
puts [format "cts: core_clk middle %.1f ps as built, %.1f ps with %d buffers ahead of the root, aim %.1f ps" \
  $built $middle $padded $::env(CLOCK_MIDDLE_PS)]

# axi_clk comes from the same generator as core_clk and rises with it, but
# its tree serves 362 registers against 13,000. Its root is padded until the
# registers where the two clocks meet are clocked together. The axi_clk side
# is taken whole, since its registers lie within a few ps of each other.
lassign [crossing_registers] core_side axi_side
set core_mean [mean_arrival core_clk $core_side]
set axi_mean  [mean_arrival axi_clk $axi_side]
puts [format "cts: %d core_clk and %d axi_clk registers meet, arrivals %.1f and %.1f ps" \
  [llength $core_side] [llength $axi_side] $core_mean $axi_mean]
lassign [pad_root axi_clk $axi_side $core_mean] inserted axi_mean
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
