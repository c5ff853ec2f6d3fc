# ==============================================================================
# scan_stitch.tcl : scan chains and scan enable tree of bfer
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count   16
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

source [file join [file dirname [info script]] scan_order.tcl]

# Port that clocks a pin, through buffers, inverters and clock gates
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

# ==============================================================================
# Chains
# ==============================================================================

set core_flops {}
set axi_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  switch [clock_root [$inst findITerm CLK]] {
    core_clk { lappend core_flops [list $inst $x $y] }
    axi_clk  { lappend axi_flops  [list $inst $x $y] }
    default  { utl::error FLW 931 "scan stitch: [$inst getName] is clocked by neither core_clk nor axi_clk" }
  }
}

# The axi_clk registers take the last chain, which the SDC times on axi_clk
set chains {}
set core_chains [expr {$chain_count - 1}]
set by_x   [lsort -integer -index 1 $core_flops]
set length [expr {([llength $by_x] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  lappend chains [list core_clk [strip_order $strip]]
}
lappend chains [list axi_clk [strip_order $axi_flops]]

# Take the scan outputs off the constant that the RTL drives them with
proc drop_constant {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      utl::error FLW 932 "scan stitch: [$net getName] is driven by [$inst getName], not by a constant"
    }
    set input [$inst findITerm A]
    set source NULL
    if {$input ne "NULL"} {
      set source [$input getNet]
    }
    odb::dbInst_destroy $inst
    if {$source ne "NULL" && [llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
      drop_constant $source
    }
    if {$source ne "NULL" && [llength [$source getITerms]] == 0 && [llength [$source getBTerms]] == 0} {
      odb::dbNet_destroy $source
    }
  }
}

set order_file [open $::env(RESULTS_DIR)/scan_chains_place.tsv w]
puts $order_file "chain\tclock\tposition\tinstance"
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${index}_$position]
      $output connect $net
    }
    puts $order_file "$index\t$clock\t$position\t[string map {\\ {}} [$flop getName]]"
    incr position
  }

  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $scan_out connect $out_net
  }
  drop_constant $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan stitch: chain $index on $clock, [llength $flops] flops"
  incr index
}
close $order_file

# The clock tree step orders the chains again, and scan_chains.tsv always
# holds the order of the latest stage.
file copy -force $::env(RESULTS_DIR)/scan_chains_place.tsv $::env(RESULTS_DIR)/scan_chains.tsv

# ==============================================================================
# Scan enable tree
# ==============================================================================

# Group the loads of a net by grid square, hang each group of at most
# limit loads on a new buffer placed at its centre, and return the buffers'
# inputs.
proc buffer_level {net loads grid limit level} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set squares [dict create]
  foreach term $loads {
    lassign [centre [$term getInst]] x y
    dict lappend squares "[expr {$x / $grid}] [expr {$y / $grid}]" [list $term $x $y]
  }

  set inputs {}
  set count 0
  dict for {square members} $squares {
    set members [lsort -integer -index 2 $members]
    for {set first 0} {$first < [llength $members]} {incr first $limit} {
      set group [lrange $members $first [expr {$first + $limit - 1}]]
      set name scan_en_${level}_$count
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member term x y
        $term disconnect
        $term connect $output
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr count
    }
  }
  return $inputs
}

set enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach term [$enable getITerms] {
  if {[$term isInputSignal]} {
    lappend loads $term
  }
}

# Leaves hold 16 loads within 10 um. Each level above covers five times the
# distance, until the port drives no more than 16 buffers.
set grid  [expr {10 * $dbu}]
set level 0
while {[llength $loads] > 16} {
  set loads [buffer_level $enable $loads $grid 16 $level]
  set grid  [expr {$grid * 5}]
  incr level
}
# Timing-driven placement removes buffers that are not marked
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan stitch: scan_en tree of $level levels"

global_connect
