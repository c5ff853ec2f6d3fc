# ==============================================================================
# clock_layers.tcl : trunk layers of the clock nets
# ==============================================================================

# The kit set-up names the layers, and the clock nets above the leaves keep
# to them. Leaf nets take the signal layers to reach register pins.
source $::env(KIT_DIR)/clock_layers.tcl
set trunk_layers $kit_clock_trunk_bottom_layer-$kit_clock_trunk_top_layer
set_routing_layers -clock $trunk_layers

# ==============================================================================
# Nets above the leaves
# ==============================================================================

# The router takes a clock gate's CLK for a register clock pin, so a net
# that feeds only clock gates would route as a leaf on the signal layers.
# Every clock net that drives no register or macro clock pin gets the trunk
# layers by name. Before the tree is built there is no such net.
set block  [ord::get_db_block]
set queue  {}
set trunks {}
foreach port {core_clk axi_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A"} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend queue [[$inst findITerm GCLK] getNet]
    } else {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend trunks [$net getName]
  }
}

if {[llength $trunks] > 0} {
  set_net_routing -layers $trunk_layers [get_nets $trunks]
}
puts "clock layers: [llength $trunks] clock nets above the leaves on $trunk_layers"
