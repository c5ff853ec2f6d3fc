# ==============================================================================
# pins.tcl : signal pins of bfer from the pin plan
# ==============================================================================

# Every signal pin is fixed where release 1.0 placed it, clocks included,
# so that the chip needs nothing new. The supply pins come from the grid.
set plan_file [file join [file dirname [info script]] pin_plan.txt]
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]

set channel [open $plan_file]
set lines   [split [read $channel] \n]
close $channel

# Coordinates are taken to database units first, so that the centre and
# size passed on are exact.
set placed [dict create]
foreach line $lines {
  if {![regexp {^signal\s+(\S+)\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name layer x0 y0 x1 y1]} {
    continue
  }
  if {[dict exists $placed $name]} {
    utl::error FLW 912 "pins: $name has more than one shape in $plan_file"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 913 "pins: $name of $plan_file is no port of the netlist"
  }
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] left bottom right top
  set centre [list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
  set size   [list [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}]]
  place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
  dict set placed $name 1
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    utl::error FLW 914 "pins: port [$bterm getName] has no place in $plan_file"
  }
}
puts "pins: [dict size $placed] signal pins placed from $plan_file"
