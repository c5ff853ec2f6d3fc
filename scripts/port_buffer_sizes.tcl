# ==============================================================================
# port_buffer_sizes.tcl : worst path from a port per buffer size
# ==============================================================================

set script_name port_buffer_sizes
source [file join [file dirname [info script]] script_inputs.tcl]

set libraries [readable [setting SIZES_LIBS]]
set netlist   [lindex [readable [setting SIZES_NETLIST]] 0]
set spef      [lindex [readable [setting SIZES_SPEF]] 0]
set sdc_file  [lindex [readable [setting SIZES_SDC]] 0]
set port_name [setting SIZES_PORT]
set buffer    [setting SIZES_BUFFER]
set masters   [setting SIZES_MASTERS]

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design bfer
  read_spef $spef
} message]} {
  fail "cannot read the design: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

set port [get_ports -quiet $port_name]
if {[llength $port] != 1 || [llength [get_cells -quiet $buffer]] != 1} {
  fail "no port $port_name or no cell $buffer"
}

# The cell is swapped in place; its wires stay those of the layout.
puts "== [get_property [get_cells $buffer] ref_name] (as laid out)"
report_checks -from $port -path_delay max -format end
foreach master $masters {
  replace_cell $buffer $master
  puts "== $master"
  report_checks -from $port -path_delay max -format end
}
exit 0
