# ==============================================================================
# hold_eco.tcl : hold ECO on the routed layout, one mode at the fast corner
# ==============================================================================

# The routing stage's session holds both corners, and chooses the port
# budgets' reference register for both at once, so the margin after routing
# cannot be set for the header inputs alone (record R13). This session holds
# the fast corner alone with one sign-off mode's constraints, and reads the
# parasitics of the extractor that sign-off uses before the constraints, so
# that the budgets count from a register chosen on extracted wires, as they
# do at sign-off. It pads only the ends short of ECO_HOLD_MARGIN, with the
# kit's delay cells, legalizes the new cells and routes the changed nets
# again.

set script_name hold_eco
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

# Run from the project root, where the constraints' relative paths start.
set libraries   [readable [setting ECO_LIBS]]
set db_in       [lindex [readable [setting ECO_DB_IN]] 0]
set spef_file   [lindex [readable [setting ECO_SPEF]] 0]
set constraints [lindex [readable [setting ECO_SDC]] 0]
set margin      [setting ECO_HOLD_MARGIN]
set db_out      [setting ECO_DB_OUT]
set drc_report  [setting ECO_DRC]
set fill_cells  [setting FILL_CELLS]

set_thread_count [setting NUM_CORES]

foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_db $db_in} message]} {
  fail "cannot read $db_in: $message"
}
source [file join [setting PLATFORM_DIR] setRC.tcl]
if {[catch {read_spef $spef_file} message]} {
  fail "cannot read $spef_file: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
  fail "cannot read $constraints: $message"
}
set_propagated_clock [all_clocks]

set_dont_use [setting DONT_USE_CELLS]
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[llength $delay_cells] == 0} {
  fail "the kit's delay cells are not loaded"
}
unset_dont_use $delay_cells

# ==============================================================================
# Repair
# ==============================================================================

set block [ord::get_db_block]
remove_fillers

# Where each cell stands before the repair, and its master
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

puts "hold_eco: [file tail $constraints] before the repair"
report_worst_slack -min -digits 2

# Every cell already placed is held, so the repair only adds delay cells.
# Left free, it turned setup-repair buffers into delay cells, one of which
# then gave the block's worst data slew (record R19).
set held [$block getInsts]
foreach inst $held {
  $inst setDoNotTouch 1
}

# The nets of paths late at SS_eol, which the trim before this stage lists,
# get no delay cell: this session times FF alone and would not see what a
# cell there costs at the slow corner.
set kept {}
if {[info exists ::env(ECO_KEEP_NETS)] && $::env(ECO_KEEP_NETS) ne ""} {
  set channel [open [lindex [readable $::env(ECO_KEEP_NETS)] 0]]
  foreach name [split [read -nonewline $channel] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  close $channel
  puts "hold_eco: [llength $kept] nets of late paths left alone"
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin -hold_missed_only -verbose

foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $kept {
  $net setDoNotTouch 0
}
detailed_placement

# Nets of new cells and of cells that legalization moved
# lose their wires, so that the router lays them afresh from their new
# global routes.
set added 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] place master
    set is_moved   [expr {$place ne [$inst getLocation]}]
    set is_resized [expr {$master ne [[$inst getMaster] getName]}]
    if {!$is_moved && !$is_resized} {
      continue
    }
    if {$is_resized} {
      fail "$name was resized from $master to [[$inst getMaster] getName]"
    }
    incr moved $is_moved
  } else {
    incr added
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "hold_eco: %s, %d cells added, %d moved, %d nets routed again" \
  [file tail $constraints] $added $moved [dict size $touched]]

# ECO_SKIP_ROUTE leaves the changed nets unrouted, for the bad-input case
# on which the checks below must fail.
if {[info exists ::env(ECO_SKIP_ROUTE)] && $::env(ECO_SKIP_ROUTE) eq "1"} {
  puts "hold_eco: the changed nets are left unrouted"
} else {
  global_route -end_incremental
  detailed_route -output_drc $drc_report
}

# ==============================================================================
# Checks
# ==============================================================================

dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    fail "net $name has no wire after routing"
  }
}
if {![file exists $drc_report]} {
  fail "the router wrote no violation report"
}
if {[file size $drc_report] > 0} {
  fail "the router left violations, listed in $drc_report"
}

puts "hold_eco: [file tail $constraints] after the repair, on estimated wires for the new nets"
report_worst_slack -min -digits 2

filler_placement $fill_cells
global_connect
check_placement

write_db $db_out
exit 0
