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
