# ==============================================================================
# leaf_check.tcl : clock, path and registers of one register's leaf
# ==============================================================================

set script_name leaf_check
source [file join [file dirname [info script]] script_inputs.tcl]

set libraries [readable [setting LEAF_LIBS]]
set netlist   [lindex [readable [setting LEAF_NETLIST]] 0]
set sdc_file  [lindex [readable [setting LEAF_SDC]] 0]
set register  [setting LEAF_REGISTER]
set expected  [setting LEAF_CLOCK]

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design bfer
} message]} {
  fail "cannot read the design: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
if {[llength [get_clocks -quiet $expected]] != 1} {
  fail "$sdc_file defines no clock $expected"
}

# Named register and its leaf
set cell [get_cells -quiet [string map {[ \\[ ] \\]} $register]]
if {[llength $cell] != 1} {
  fail "no register $register"
}
set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
if {[llength $clock_pin] != 1} {
  fail "$register is no register"
}
set leaf [get_nets -of_objects $clock_pin]
set leaf_name [get_full_name $leaf]
puts "leaf_check: $register ([get_name [get_lib_cells -of_objects $cell]]) is clocked by $leaf_name"

# Path from leaf to root
set problems {}
set path {}
set net $leaf
while {1} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    set root [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $root] != 1} {
      fail "[get_full_name $net] has no driver and no input port"
    }
    break
  }
  if {[llength $driver] > 1} {
    fail "[get_full_name $net] has [llength $driver] drivers"
  }
  set path_cell [get_cells -of_objects $driver]
  set path_name [get_full_name $path_cell]
  if {$path_name in [lmap entry $path { lindex $entry 0 }]} {
    fail "the clock path loops at $path_name"
  }
  set master [get_lib_cells -of_objects $path_cell]
  if {[get_property $path_cell is_clock_gate]} {
    set kind "clock gate"
    lappend problems "$leaf_name is gated by $path_name ([get_name $master])"
  } elseif {[get_property $master is_buffer]} {
    set kind buffer
  } elseif {[get_property $master is_inverter]} {
    set kind inverter
  } else {
    fail "the clock reaches $leaf_name through $path_name ([get_name $master]), which is no buffer, inverter or clock gate"
  }
  lappend path [list $path_name [get_name $master] $kind]

  # Input that carries the clock
  set clocked {}
  foreach input [get_pins -of_objects $path_cell -filter "direction == input"] {
    if {[llength [get_property $input clocks]] > 0} {
      lappend clocked $input
    }
  }
  if {[llength $clocked] != 1} {
    fail "$path_name has [llength $clocked] inputs that carry a clock"
  }
  set net [get_nets -of_objects [lindex $clocked 0]]
}
set root_name [get_full_name $root]

# Clock at root and register
set root_clocks {}
foreach clock [all_clocks] {
  if {$root_name in [lmap source [get_property $clock sources] { get_full_name $source }]} {
    lappend root_clocks [get_name $clock]
  }
}
set pin_clocks [lsort [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
puts "leaf_check: clock port $root_name, SDC clock [join $root_clocks {, }] at the port and [join $pin_clocks {, }] at $register"
if {$pin_clocks ne [list $expected] || $expected ni $root_clocks} {
  lappend problems "$leaf_name carries [join $pin_clocks {, }] from port $root_name, not $expected"
}

# Path report
puts "leaf_check: [llength $path] cells from $leaf_name back to port $root_name"
set step 0
foreach entry $path {
  lassign $entry path_name master kind
  puts [format "leaf_check:   %2d %-36s %-22s %s" [incr step] $path_name $master $kind]
}

# Clock, reset and scan ports reach every register; the port registers are
# those that data ports reach or that reach data ports.
set excluded {core_clk axi_clk scan_en scan_in scan_out core_rst_n axi_rst_n}

# Registers on the leaf
set registers 0
set port_registers 0
set other_loads 0
set lines {}
foreach load [get_pins -of_objects $leaf -filter "direction == input"] {
  set load_cell [get_cells -of_objects $load]
  set name [get_full_name $load_cell]
  set master [get_name [get_lib_cells -of_objects $load_cell]]
  if {![get_property $load is_register_clock]} {
    lappend lines [list $name "load      $name ($master)"]
    incr other_loads
    continue
  }
  set data [get_pins -quiet -of_objects $load_cell -filter "lib_pin_name == D"]
  set out  [get_pins -quiet -of_objects $load_cell -filter "lib_pin_name == QN"]
  if {[llength $data] != 1 || [llength $out] != 1} {
    fail "cannot find the D and QN pins of $name ($master)"
  }
  incr registers
  set ports {}
  foreach object [concat [get_fanin -to $data -startpoints_only -flat] [get_fanout -from $out -endpoints_only -flat]] {
    set object_name [get_full_name $object]
    if {[string first / $object_name] < 0 && [lsearch -exact $excluded [regsub {\[.*} $object_name {}]] < 0} {
      lappend ports $object_name
    }
  }
  set ports [lsort -unique $ports]
  if {[llength $ports] > 0} {
    incr port_registers
    lappend lines [list $name "port      $name ($master) reaches [llength $ports] ports, such as [lindex $ports 0]"]
  } else {
    lappend lines [list $name "register  $name ($master)"]
  }
}
foreach line [lsort -index 0 $lines] {
  puts "leaf_check:   [lindex $line 1]"
}
if {$registers == 0} {
  fail "$leaf_name clocks no register"
}
puts "leaf_check: $leaf_name clocks $registers registers, $port_registers of them port registers, and $other_loads other loads"
if {$port_registers > 0} {
  lappend problems "$leaf_name clocks $port_registers port registers"
}

# Check result
foreach problem $problems {
  puts stderr "leaf_check: FAIL $problem"
}
if {[llength $problems] > 0} {
  exit 1
}
puts "leaf_check: PASS $register on $leaf_name, $expected, ungated, no port register"
exit 0
