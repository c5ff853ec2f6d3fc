# ==============================================================================
# hold_trim.tcl : delay cells off late paths, before the hold ECO
# ==============================================================================

# The repairs before and after routing pad hold on estimates and in a
# session of both corners, and some of their delay cells stand on paths
# that the 666 ps period makes late. On the disposition input three HB1
# cells took 90 ps at SS_eol on a path that missed by 3 ps, with 26 to 35 ps
# of hold slack at FF where the target is 10 ps (record R21). This session
# times the routed layout at SS_eol in functional mode, takes the delay
# cells off the worst path of every end short of TRIM_SETUP_MARGIN, routes
# their nets again, and lists the nets of the worst paths of the ends short
# of TRIM_KEEP_MARGIN. The hold ECO that follows pads at FF only the ends
# that then miss, and leaves the listed nets alone, since a delay cell there
# takes 25 to 45 ps at SS_eol.

set script_name hold_trim
source [file join [file dirname [info script]] .. scripts script_inputs.tcl]

# ==============================================================================
# Inputs
# ==============================================================================

set libraries   [readable [setting TRIM_LIBS]]
set db_in       [lindex [readable [setting TRIM_DB_IN]] 0]
set spef_file   [lindex [readable [setting TRIM_SPEF]] 0]
set constraints [lindex [readable [setting TRIM_SDC]] 0]
set margin      [setting TRIM_SETUP_MARGIN]
set keep_margin [setting TRIM_KEEP_MARGIN]
set db_out      [setting TRIM_DB_OUT]
set nets_out    [setting TRIM_NETS]
set drc_report  [setting TRIM_DRC]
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

set block [ord::get_db_block]

# ==============================================================================
# Delay cells on late paths
# ==============================================================================

# Instances and nets on the worst path of each end short of the margin
proc late_paths {margin} {
  set cells [dict create]
  set nets  [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        if {[get_property $pin direction] eq "input"} {
          dict set nets [get_full_name $pin] 1
        }
        continue
      }
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      if {[get_property $pin direction] eq "output"} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [list [dict keys $cells] [dict keys $nets]]
}

puts "hold_trim: [file tail $constraints] before the trim"
report_worst_slack -max -digits 2

lassign [late_paths $margin] late_cells late_nets
set delay_cells {}
foreach name $late_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
    lappend delay_cells $name
  }
}

# The nets on either side of each delay cell; one of them is left after the
# removal and is routed again.
set touched {}
foreach name $delay_cells {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}

remove_fillers
global_route -start_incremental
if {[llength $delay_cells] > 0} {
  remove_buffers {*}$delay_cells
}
set routed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
puts [format "hold_trim: %d delay cells on the late paths of %d nets taken off, %d nets routed again" \
  [llength $delay_cells] [llength $late_nets] $routed]
foreach name $delay_cells {
  if {[$block findInst $name] ne "NULL"} {
    fail "$name is still in the design"
  }
}

global_route -end_incremental
detailed_route -output_drc $drc_report

# ==============================================================================
# Checks and the nets that hold repair leaves alone
# ==============================================================================

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    fail "net $name has no wire after routing"
  }
}
if {![file exists $drc_report]} {
  fail "the router wrote no violation report"
}
if {[file size $drc_report] > 0} {
  fail "the router left violations, listed in $drc_report"
}

# The late paths again, on the new wires as estimated for the routed nets
estimate_parasitics -global_routing
lassign [late_paths $keep_margin] late_cells late_nets
set channel [open $nets_out w]
foreach name [lsort $late_nets] {
  puts $channel $name
}
close $channel
puts "hold_trim: [llength $late_nets] nets on late paths listed in [file tail $nets_out]"
report_worst_slack -max -digits 2

filler_placement $fill_cells
global_connect
check_placement

write_db $db_out
exit 0
