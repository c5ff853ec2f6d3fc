# ==============================================================================
# model_slack.tcl : port slack of a block model in a top
# ==============================================================================

set script_name model_slack
source [file join [file dirname [info script]] script_inputs.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set tech_lef     [lindex [readable [setting TECH_LEF]] 0]
set block_lef    [lindex [readable [setting MODEL_LEF]] 0]
set block_lib    [lindex [readable [setting MODEL_LIB]] 0]
set driver_libs  [readable [setting MODEL_DRIVER_LIBS]]
set top_netlist  [lindex [readable [setting MODEL_NETLIST]] 0]
set sdc_file     [lindex [readable [setting MODEL_SDC]] 0]
set figures_file [lindex [readable [setting MODEL_FIGURES]] 0]
set corner       [setting MODEL_CORNER]
set result_file  [setting MODEL_PORTS]

if {[catch {
  read_lef $tech_lef
  read_lef $block_lef
  foreach library $driver_libs {
    read_liberty $library
  }
  read_liberty $block_lib
  read_verilog $top_netlist
  link_design bfer_top
} message]} {
  fail "cannot read the top design: $message"
}

# ==============================================================================
# Port slack
# ==============================================================================

apply_block_constraints $sdc_file [read_figures $figures_file $corner]

set rows [lmap row [port_rows] { format_row $row }]
if {[llength $rows] == 0} {
  fail "the top has no ports to time"
}
set out [open $result_file.new w]
puts $out [join [lsort $rows] \n]
close $out
file rename -force $result_file.new $result_file

puts "model_slack: [llength $rows] ports of [file tail $block_lib] at $corner"
exit 0
