# ==============================================================================
# eco_leaf.tcl : registers of one clock leaf that a port reaches
# ==============================================================================

set script_name eco_leaf
source [file join [file dirname [info script]] script_inputs.tcl]

set libraries [readable [setting LEAF_LIBS]]
set netlist   [lindex [readable [setting LEAF_NETLIST]] 0]
set sdc_file  [lindex [readable [setting LEAF_SDC]] 0]
set register  [setting LEAF_REGISTER]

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

set clock_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/CLK"]
if {[llength $clock_pin] != 1} {
  fail "no register $register"
}
set leaf [get_nets -of_objects $clock_pin]
set leaf_name [get_full_name $leaf]

# Clock, reset and scan ports reach every register; the port registers are
# those that data ports reach or that reach data ports.
set excluded {core_clk axi_clk scan_en scan_in scan_out core_rst_n axi_rst_n}
set registers 0
set port_registers 0
foreach clock_pin [get_pins -of_objects $leaf -filter "direction == input"] {
  set cell [get_cells -of_objects $clock_pin]
  set name [get_full_name $cell]
  set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  set out  [get_pins -quiet -of_objects $cell -filter "lib_pin_name == QN"]
  if {[llength $data] == 0} {
    continue
  }
  incr registers
  set ports {}
  foreach object [concat [get_fanin -to $data -startpoints_only -flat] [get_fanout -from $out -endpoints_only -flat]] {
    set object_name [get_full_name $object]
    if {[string first / $object_name] < 0 && [lsearch -exact $excluded [regsub {\[.*} $object_name {}]] < 0} {
      lappend ports $object_name
    }
  }
  if {[llength $ports] > 0} {
    incr port_registers
    puts "eco_leaf: $name reaches [llength [lsort -unique $ports]] ports, such as [lindex [lsort -unique $ports] 0]"
  }
}
if {$registers == 0} {
  fail "$leaf_name clocks no register"
}
puts "eco_leaf: $leaf_name clocks $registers registers, $port_registers of them port registers"
exit [expr {$port_registers > 0}]
