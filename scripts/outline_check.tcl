# ==============================================================================
# outline_check.tcl : starting utilization, outline aspect and SLVT share
# ==============================================================================

set utilization_target 62.0
set utilization_band    3.0
set aspect_low          1.6
set aspect_high         2.0
set slvt_most          32.0
set slvt_pattern       *_ASAP7_75t_SL

proc fail {message} {
  puts stderr "outline_check: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Cell type of each instance in a flat structural netlist
proc netlist_cells {file} {
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set modules 0
  set cells [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      incr modules
    } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
      if {$cell ni {module input output inout wire assign}} {
        dict incr cells $cell
      }
    }
  }
  close $channel
  if {$modules != 1 || [dict size $cells] == 0} {
    fail "$file: expected one flat module with cells, found $modules modules and [dict size $cells] cell types"
  }
  return $cells
}

# ==============================================================================
# Inputs
# ==============================================================================

set lefs [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]
set floorplan_def [setting FLOOR_DEF]
set synthesized   [setting FLOW_NETLIST]
set final         [setting FINAL_NETLIST]

foreach file [concat $lefs [list $floorplan_def $synthesized $final]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $floorplan_def
} message]} {
  fail "cannot read the floorplan: $message"
}

set db    [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$floorplan_def holds no design"
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width  [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  fail "$floorplan_def has no core area"
}

# ==============================================================================
# Starting utilization and aspect
# ==============================================================================

# The synthesized netlist with its macros, before scan, taps and repair
set area 0.0
dict for {cell count} [netlist_cells $synthesized] {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    fail "$synthesized instantiates $cell, which no LEF has"
  }
  set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]

puts [format "outline_check: core %.1f x %.1f um, aspect %.2f:1 (%.1f to %.1f)" \
  $core_width $core_height $aspect $aspect_low $aspect_high]
puts [format "outline_check: starting utilization %.1f %% (%.0f +- %.0f %%)" \
  $utilization $utilization_target $utilization_band]

# ==============================================================================
# SLVT share of the final netlist
# ==============================================================================

# Macros and cells without logic (fill, taps, decaps) are left out
set total 0
set slvt  0
dict for {cell count} [netlist_cells $final] {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    fail "$final instantiates $cell, which no LEF has"
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr total $count
  if {[string match $slvt_pattern $cell]} {
    incr slvt $count
  }
}
if {$total == 0} {
  fail "$final holds no standard cells"
}
set share [expr {100.0 * $slvt / $total}]
puts [format "outline_check: SLVT %d of %d cells, %.1f %% (at most %.0f %%)" $slvt $total $share $slvt_most]

# ==============================================================================
# Verdict
# ==============================================================================

set failures {}
if {abs($utilization - $utilization_target) > $utilization_band} {
  lappend failures [format "starting utilization %.1f %% is outside %.0f +- %.0f %%" $utilization $utilization_target $utilization_band]
}
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  lappend failures [format "aspect %.2f:1 is outside %.1f to %.1f" $aspect $aspect_low $aspect_high]
}
if {$share > $slvt_most} {
  lappend failures [format "SLVT share %.1f %% is over %.0f %%" $share $slvt_most]
}
foreach failure $failures {
  puts stderr "outline_check: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "outline_check: pass"
exit 0
