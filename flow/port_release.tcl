# ==============================================================================
# port_release.tcl : port nets released before detailed routing
# ==============================================================================

# The port nets are held only through global routing, whose power recovery
# takes port buffers off. Repair after routing and the hold ECO pad hold on
# them again: held to the end, the worst east input kept +2.3 ps of hold at
# FF, and the views' top check read -0.1 ps there.
set released 0
foreach port [concat [all_inputs] [all_outputs]] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net ne "" && [[sta::sta_to_db_net $net] isDoNotTouch]} {
    unset_dont_touch $net
    incr released
  }
}
puts "port release: $released port nets released"
