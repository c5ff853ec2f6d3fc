# ==============================================================================
# scan_reorder.tcl : scan chains in clock tree order
# ==============================================================================

# The chains were stitched before the tree existed, when every ungated flop
# sat on one clock net. Each chain keeps its flops and ends, and is ordered
# again so that the flops of one leaf of the tree follow each other: a link
# within a leaf shares its whole clock path and needs no hold buffer.
source [file join [file dirname [info script]] scan_order.tcl]

set block         [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# Scan targets that a net reaches through repeaters: each is the kind (si or
# out), the SI pin or scan_out port, and the load on the net itself through
# which it is reached. The repeaters on the way are gathered in ::passed.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list si $iterm $iterm]
    } elseif {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set beyond [scan_loads $output]
      if {[llength $beyond] > 0} {
        lappend ::passed $inst
      }
      foreach target $beyond {
        lappend found [list [lindex $target 0] [lindex $target 1] $iterm]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list out $bterm $bterm]
    }
  }
  return $found
}

# ==============================================================================
# Chains as stitched
# ==============================================================================

set order_file $::env(RESULTS_DIR)/scan_chains.tsv
set chains     {}
set ::passed   {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head  NULL
  set flops {}
  set tail  NULL
  while {$tail eq "NULL"} {
    set targets [scan_loads $net]
    if {[llength $targets] != 1} {
      utl::error FLW 951 "scan reorder: chain $index branches or stops after [llength $flops] flops"
    }
    lassign [lindex $targets 0] kind target entry
    if {$kind eq "out"} {
      set tail $target
      break
    }
    if {$head eq "NULL"} {
      set head [$target getNet]
    }
    set inst [$target getInst]
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $index $head $tail $flops]
}
if {[llength $chains] == 0} {
  utl::error FLW 952 "scan reorder: the design has no scan_in ports"
}
set repeaters $::passed

# ==============================================================================
# Chains in leaf order
# ==============================================================================

set out [open $order_file w]
puts $out "chain\tclock\tposition\tinstance"
set links 0
foreach chain $chains {
  lassign $chain index head tail flops
  set net   $head
  set clock [expr {$index == [llength $chains] - 1 ? "axi_clk" : "core_clk"}]
  set position 0
  foreach flop [strip_order $flops] {
    set scan_in [$flop findITerm SI]
    if {[$scan_in getNet] ne $net} {
      $scan_in disconnect
      $scan_in connect $net
      incr links
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${index}_$position]
      [$flop findITerm QN] connect $net
    }
    puts $out "$index\t$clock\t$position\t[string map {\\ {}} [$flop getName]]"
    incr position
  }
  # The old end of the chain may lie far from its port. A new buffer beside
  # the new last flop drives the port, and the repeaters of the old way go.
  set port_net [$tail getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {![is_repeater [$iterm getInst]]} {
      utl::error FLW 953 "scan reorder: [$tail getName] is driven by [[$iterm getInst] getName], not by a repeater"
    }
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_end_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [centre $flop] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
close $out

# Repeaters that served only the old links and ends drive nothing now.
# Removing one can leave the one before it without loads, so the sweep
# repeats.
set removed 0
set swept   1
while {$swept} {
  set swept 0
  set kept  {}
  foreach inst [lsort -unique $repeaters] {
    set output [[$inst findITerm Y] getNet]
    set loads  0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads > 0} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set swept 1
  }
  set repeaters $kept
}
puts "scan reorder: [llength $chains] chains, $links links moved, $removed repeaters removed"
