# ==============================================================================
# cts.tcl : macro clock leaves and port budgets after the tree
# ==============================================================================

set block  [ord::get_db_block]
set leaf   BUFx4_ASAP7_75t_L

# A 25 fF macro clock pin on a shared leaf breaks the clock slew limit, so
# each macro gets a buffer of its own behind its clock gate.
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
    continue
  }
  insert_buffer -buffer_cell $leaf -load_pins [get_pins "[$inst getName]/clk"] \
    -buffer_name macro_clock_leaf -net_name macro_clock_leaf
  incr added
}
puts "cts: $added macro clock leaf buffers added"

# The port budgets in the SDC count from the mean clock arrival at the
# registers, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
