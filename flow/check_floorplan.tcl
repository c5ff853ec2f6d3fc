# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

set frozen_die         {0.000 0.000 434.979 243.452}
set frozen_core        {2.052 2.160 432.972 241.380}
set utilization_target 62.0
set utilization_band    3.0
set aspect_low          1.6
set aspect_high         2.0
set halo_least          1.0
set short_row           14.0
set channel_least        4.0
set macro_counts        {35 39}
set signal_layers       {M2 M3 M4 M5 M6 M7}
set chain_count         16
set axi_chain           15
set tree_fanout         32

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

proc note {message} {
  puts "      $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the flow setting $name is not in the environment"
  }
  return $::env($name)
}

# ==============================================================================
# Inputs
# ==============================================================================

if {[catch {
  foreach name {FLOW_DEF FLOW_NETLIST TECH_LEF SC_LEF} {
    if {![file readable [setting $name]]} {
      error "$name: cannot read [setting $name]"
    }
  }
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def [setting FLOW_DEF]
} message]} {
  puts "FAIL  cannot read the design: $message"
  exit 1
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set core_area   [expr {$core_width * $core_height}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ==============================================================================
# Outline and utilization
# ==============================================================================

# Starting utilization counts the synthesized netlist, before scan cells,
# taps and repair buffers change it.
set netlist_area 0.0
if {[catch {
  set file [open [setting FLOW_NETLIST]]
  set modules 0
  set instances 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      incr modules
    } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
      if {$cell eq "module"} {
        continue
      }
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "the netlist instantiates $cell, which no LEF has"
      }
      set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr instances
    }
  }
  close $file
  if {$modules != 1 || $instances == 0} {
    error "expected one flat module with cells, found $modules modules and $instances cells"
  }
} message]} {
  fail "cannot read the netlist: $message"
}

set starting [expr {100.0 * $netlist_area / $core_area}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $placed_area / $core_area}]

puts [format "core %.1f x %.1f um, die %.1f x %.1f um" $core_width $core_height \
        [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
puts [format "utilization %.1f %% at the start, %.1f %% placed" $starting $placed]

# Die and core stay as frozen with the RTL
foreach {name box frozen} [list die $die $frozen_die core $core $frozen_core] {
  set found [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $edge]}]
  if {$found ne $frozen} {
    fail "the $name is ($found), not the frozen ($frozen)"
  }
}

if {abs($starting - $utilization_target) > $utilization_band} {
  fail [format "starting utilization %.1f %% is outside %.0f +- %.0f %%" $starting $utilization_target $utilization_band]
}

set aspect [expr {$core_width / $core_height}]
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail [format "core aspect %.2f:1 is outside %.1f to %.1f" $aspect $aspect_low $aspect_high]
}

# ==============================================================================
# Macros
# ==============================================================================

lassign $macro_counts fewest most
if {[llength $macros] < $fewest || [llength $macros] > $most} {
  fail "found [llength $macros] macros, expected $fewest to $most"
}

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x < $halo_least || $halo_y < $halo_least} {
  fail "the flow cuts rows $halo_x by $halo_y um around macros, less than $halo_least um"
}

foreach macro $macros {
  set name   [$macro getName]
  set box    [$macro getBBox]
  set orient [$macro getOrient]

  if {[lsearch -exact {R0 MX MY R180} $orient] < 0} {
    fail "$name is turned $orient"
  }
  if {![$macro isFixed]} {
    fail "$name is not fixed"
  }

  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
  } elseif {[um [$halo xMin]] < $halo_least || [um [$halo yMin]] < $halo_least ||
            [um [$halo xMax]] < $halo_least || [um [$halo yMax]] < $halo_least} {
    fail "$name has a halo under $halo_least um"
  }

  # A macro near a core edge must stand on it, or the rows between are short
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap > 0 && [um $gap] < $short_row} {
      fail [format "%s stands %.2f um from a core edge" $name [um $gap]]
    }
    if {$gap < 0} {
      fail "$name lies outside the core"
    }
  }
}

# Macros overlap nothing, and cells keep out of their halos
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list $macro \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out macro x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      if {$intruders < 5} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in macro halos"
}

# Each pin side opens onto a channel, and the channel mouth carries a soft
# blockage
proc pin_side {macro} {
  if {[lsearch -exact {R0 MX} [$macro getOrient]] >= 0} {
    return west
  }
  return east
}

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}

set channel_least [expr {round($channel_least * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[pin_side $macro] eq "west"} {
    set x1 [expr {[$box xMin] - $channel_least}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $channel_least}]
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$obox xMin] < $x2 && $x1 < [$obox xMax] && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
      fail "the pins of [$macro getName] face [$other getName] across less than [um $channel_least] um"
    }
  }
  set covered 0
  foreach area $soft {
    if {[$area xMin] < $x2 && $x1 < [$area xMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "the channel at the pins of [$macro getName] has no soft blockage at its mouth"
  }
}

# ==============================================================================
# Pins
# ==============================================================================

set die_mid_low  [expr {[$die xMin] + 0.3 * ([$die xMax] - [$die xMin])}]
set die_mid_high [expr {[$die xMin] + 0.7 * ([$die xMax] - [$die xMin])}]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    hdr_*      { set side west }
    disp_*     { set side east }
    rep_*      { set side east }
    s_axi_*    { set side north }
    scan_*     { set side south }
    core_clk   { set side south }
    axi_clk    { set side south }
    core_rst_n { set side south }
    axi_rst_n  { set side south }
    default    { set side none }
  }
  if {$side eq "none"} {
    fail "$name has no edge in the plan"
    continue
  }

  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name is not placed"
    continue
  }
  foreach pin $pins {
    if {[$pin getPlacementStatus] in {NONE UNPLACED}} {
      fail "$name is not placed"
      continue
    }
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[lsearch -exact $signal_layers [$layer getName]] < 0} {
      fail "$name is on [$layer getName]"
    }
    switch $side {
      west  { set ok [expr {[$box xMin] == [$die xMin]}] }
      east  { set ok [expr {[$box xMax] == [$die xMax]}] }
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
      south { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$ok} {
      fail "$name is not on the $side edge"
    }
    if {$name in {core_clk axi_clk}} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < $die_mid_low || $x > $die_mid_high} {
        fail [format "%s sits at %.1f um, outside the middle of the south edge" $name [um $x]]
      }
    }
  }
}

# ==============================================================================
# Routing layers
# ==============================================================================

if {[catch {
  set low  [setting MIN_ROUTING_LAYER]
  set high [setting MAX_ROUTING_LAYER]
} message]} {
  fail $message
} elseif {$low ne [lindex $signal_layers 0] || $high ne [lindex $signal_layers end]} {
  fail "the flow routes signals on $low to $high, not [lindex $signal_layers 0] to [lindex $signal_layers end]"
}

set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  set opcode [$decoder next]
  set shapes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                  $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT]
  while {$opcode != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $shapes} {
      set layer [[$decoder getLayer] getName]
      if {[lsearch -exact $signal_layers $layer] < 0} {
        fail "[$net getName] is routed on $layer"
        break
      }
    }
    set opcode [$decoder next]
  }
}
note "$routed routed signal nets"

# ==============================================================================
# Scan chains
# ==============================================================================

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Next scan cell or port from a net, through the buffers and inverters that
# the flow may have put on the path
proc scan_successor {net} {
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next [$inst getName]
    } elseif {[is_repeater $inst] && [$iterm isInputSignal]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend next {*}[scan_successor $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend next [$bterm getName]
    }
  }
  return $next
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    set chained([$inst getName]) 0
  }
}

set order {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or drives nothing"
    continue
  }
  set next   [scan_successor [$scan_in getNet]]
  set length 0
  set clocks {}
  while {1} {
    if {[llength $next] != 1} {
      fail "chain $chain branches or stops after $length flops (successors: [join $next {, }])"
      break
    }
    set step [lindex $next 0]
    if {$step eq "scan_out\[$chain\]"} {
      incr stitched
      break
    }
    set flop [$block findInst $step]
    if {$flop eq "NULL"} {
      fail "chain $chain ends at the port $step"
      break
    }
    if {$chained($step)} {
      fail "$step is in more than one chain"
      break
    }
    set chained($step) 1
    incr length
    lappend order [list $chain $length [string map {\\ {}} $step]]
    set root [clock_root [$flop findITerm CLK]]
    if {[lsearch -exact $clocks $root] < 0} {
      lappend clocks $root
    }
    set next [scan_successor [[$flop findITerm QN] getNet]]
  }
  set expected [expr {$chain == $axi_chain ? "axi_clk" : "core_clk"}]
  if {$clocks ne [list $expected]} {
    fail "chain $chain is clocked by [join $clocks {, }], not by $expected alone"
  }
  note "chain $chain: $length flops on [join $clocks {, }]"
}

set left_out 0
foreach name [array names chained] {
  if {!$chained($name)} {
    incr left_out
  }
}
if {$left_out > 0} {
  fail "$left_out of $scan_flops scan flops are in no chain"
}
if {$stitched != $chain_count} {
  fail "$stitched of $chain_count chains reach their scan_out"
}

# The chain order file that the shift simulation reads must match the layout
if {[catch {
  set file [open [setting FLOW_SCAN_CHAINS]]
  gets $file
  set listed {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain clock position instance
    lappend listed [list $chain [expr {$position + 1}] $instance]
  }
  close $file
  if {$listed ne $order} {
    fail "the chain order file differs from the stitched chains"
  }
} message]} {
  fail "cannot read the chain order file: $message"
}

# Scan enable reaches every scan flop through a tree of buffers
set scan_enable [[$block findBTerm scan_en] getNet]
set widest 0
set direct 0
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [is_scan_flop [$iterm getInst]]} {
    incr direct
  }
}
proc tree_fanout {net} {
  set widest [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set widest [expr {max($widest, [tree_fanout $output])}]
      }
    }
  }
  return $widest
}
set widest [tree_fanout $scan_enable]
if {$direct > 0} {
  fail "scan_en drives $direct scan flops without a buffer"
}
if {$widest > $tree_fanout} {
  fail "a net of the scan_en tree has $widest pins, more than $tree_fanout"
}

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
