# ==============================================================================
# spare_final.tcl : spare database from the spliced layout
# ==============================================================================

set script_name spare_final
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

set def_in [lindex [readable [setting SPARE_DEF_IN]] 0]
set db_out [setting SPARE_DB_OUT]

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

# DEF carries no marks: spares, ties and tie nets are marked again, so that
# no repair, sizing or clean-up stage changes them.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
set tie_nets 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
    incr tie_nets
  }
}
if {$spares == 0 || $tie_nets == 0} {
  fail "$def_in holds $spares spare cells and $tie_nets tie nets"
}

check_placement
write_db $db_out
puts "spare_final: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, $spares spare and tie cells marked"
exit 0
