# ==============================================================================
# port_hold.tcl : port nets held through global routing
# ==============================================================================

# Power recovery after global routing takes off a port buffer whose paths
# have slack to spare, and sign-off's electrical check fails the port that
# then meets logic. On the repaired netlist that was hdr_valid, whose paths
# had +108 ps at 666 ps. Each port net that one buffer or inverter serves is
# held through global routing, so that no step takes that cell off, while
# repair may still size it (holding the cells themselves cost 15 ps in record
# R21). port_release.tcl lets them go before detailed routing.
set held {}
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
    set_dont_touch $net
    lappend held $name
  }
}
puts "port hold: [llength $held] port nets held"
