# ==============================================================================
# eco_final.tcl : ECO database from the spliced layout
# ==============================================================================

set script_name eco_final
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

set def_in [lindex [readable [setting ECO_DEF_IN]] 0]
set db_out [setting ECO_DB_OUT]

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
if {[catch {read_def $def_in} message]} {
  fail "cannot read $def_in: $message"
}
source [file join [setting PLATFORM_DIR] setRC.tcl]

# Every net with more than one pin must be wired
set block [ord::get_db_block]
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

check_placement
write_db $db_out
puts "eco_final: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
exit 0
