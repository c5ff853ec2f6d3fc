# ==============================================================================
# metal_final.tcl : metal-only database from the spliced layout
# ==============================================================================

set script_name metal_final
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

set def_in [lindex [readable [setting METAL_DEF_IN]] 0]
set db_out [setting METAL_DB_OUT]

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
if {[catch {read_def $def_in} message]} {
  fail "cannot read $def_in: $message"
}
source [file join [setting PLATFORM_DIR] setRC.tcl]
set block [ord::get_db_block]

# Every net with more than one pin must be wired
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] nets have no wire, such as [lindex $unrouted 0]"
}

# DEF carries no marks: the spares, used or not, their ties and the new
# nets are marked again, so that no repair, sizing or clean-up stage
# changes them.
set marked_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked_cells
  }
}
set marked_nets 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] || [string match metal_net_* [$net getName]]} {
    $net setDoNotTouch 1
    incr marked_nets
  }
}
if {$marked_cells == 0 || $marked_nets == 0} {
  fail "$def_in holds $marked_cells spare cells and $marked_nets tie and new nets"
}

check_placement
write_db $db_out
puts "metal_final: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, $marked_cells spare cells and $marked_nets nets marked"
exit 0
