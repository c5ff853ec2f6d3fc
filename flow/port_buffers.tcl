# ==============================================================================
# port_buffers.tcl : a buffer at every port after the clock tree
# ==============================================================================

# Timing-driven placement aimed at 666 ps took the buffer off rep_ready[0]
# and left the port on an AND and an OR gate, which sign-off's electrical
# check fails (record R21). Every port but the clocks and scan_en, whose
# fan-out is held, gets a buffer again where no single buffer or inverter
# stands at it, a BUFx6f as the placement's own input buffers on the east
# edge. This runs after the tree, so that the placement and tree stay those
# of the layouts before the fix.
set port_cell BUFx6f_ASAP7_75t_SL
set restored {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {core_clk axi_clk scan_en}} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
  if {[llength $cells] == 1 && [regexp {^(BUF|INV|HB)} [get_property $cells ref_name]]} {
    continue
  }
  if {[llength $cells] == 0} {
    continue
  }
  insert_buffer -net $net -buffer_cell $port_cell -buffer_name port_buffer -net_name port_buffer
  lappend restored $name
}

# The repair after the tree rebuilt the cone with the new buffer in it
# once more, so each new buffer is held as it is.
foreach name $restored {
  set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets $name]]]
}
puts "port_buffers: [llength $restored] ports buffered again: $restored"
