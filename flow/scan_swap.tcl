# ==============================================================================
# scan_swap.tcl : scan flip-flops in place of plain ones
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  utl::error FLW 921 "scan swap: the scan_en port drives no net"
}

# The scan twin has two more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name with the same nets.
set swapped 0
set plain   {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend plain "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "scan swap: no SDFH$drive in the $vt library"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
  $flop setDoNotTouch $dont_touch
  incr swapped
}

puts "scan swap: $swapped flops now scan flops"
if {[llength $plain] > 0} {
  utl::warn FLW 923 "scan swap: [llength $plain] sequential cells stay out of scan, such as [lindex $plain 0]"
}

# Synthesis ties the test enable of the clock gates that it infers low.
# Shift mode needs every gate open, so their SE pins join scan_en and the
# tie cells go.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $enable} {
    continue
  }
  set tie NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
      set tie [$term getInst]
    }
  }
  if {$tie eq "NULL"} {
    utl::error FLW 924 "scan swap: the test enable of [$inst getName] is driven by neither scan_en nor a tie cell"
  }
  $test_enable disconnect
  $test_enable connect $enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr opened
}
puts "scan swap: $opened clock gates now open in shift mode"
