# ==============================================================================
# floorplan.tcl : macro columns, halos and channel mouths of bfer
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Macros of one role, in index order
proc macros_of {master pattern} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend found [lindex $pair 1]
  }
  return $found
}

set context_macros [macros_of fakeram_256x64 *ctx*]
set counter_macros [macros_of fakeram_256x64 *count*]
set route_macros   [macros_of fakeram_256x128 *]
set list_macros    [macros_of fakeram7_2048x39 *]

foreach {role found expected} [list context [llength $context_macros] 8 \
                                    counter [llength $counter_macros] 8 \
                                    route   [llength $route_macros]   16] {
  if {$found != $expected} {
    utl::error FLW 901 "floorplan: found $found $role macros, expected $expected"
  }
}
set walkers [llength $list_macros]
if {$walkers < 3 || $walkers > 7} {
  utl::error FLW 901 "floorplan: found $walkers list macros, expected 3 to 7"
}

# ==============================================================================
# Columns, west to east
# ==============================================================================

# Each pair of columns faces a shared channel: the west column is mirrored so
# that its pins, on the macro's west edge, face east into the channel.
set pairs {}
lappend pairs [list [lrange $context_macros 0 3] [lrange $context_macros 4 7]]
for {set way 0} {$way < 4} {incr way} {
  set routes [lrange $route_macros [expr {$way * 4}] [expr {$way * 4 + 3}]]
  set west   [concat [lrange $routes 0 1] [lindex $counter_macros [expr {$way * 2}]]]
  set east   [concat [lrange $routes 2 3] [lindex $counter_macros [expr {$way * 2 + 1}]]]
  lappend pairs [list $west $east]
}
for {set walker 0} {$walker + 1 < $walkers} {incr walker 2} {
  lappend pairs [list [lindex $list_macros $walker] [lindex $list_macros [expr {$walker + 1}]]]
}

# An odd last walker stands alone with its pins facing west, into a channel
# of half the width that serves one column only.
set single {}
if {$walkers % 2} {
  set single [lindex $list_macros end]
}

# Zone widths
set west_zone [expr {round(35.0 * $dbu)}]
set east_zone [expr {round(15.0 * $dbu)}]
set site      [[lindex [$block getRows] 0] getSpacing]

set column_width 0
foreach pair $pairs {
  foreach column $pair {
    incr column_width [[[lindex $column 0] getMaster] getWidth]
  }
}
set channels [expr {2 * [llength $pairs]}]
if {$single ne ""} {
  incr column_width [[$single getMaster] getWidth]
  incr channels
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set channel    [expr {($core_width - $west_zone - $east_zone - $column_width) / $channels / $site * 2 * $site}]
if {$channel < 8 * $dbu} {
  utl::error FLW 902 "floorplan: channels of [microns $channel] um are too narrow for the macro pins"
}

# Stacked macros stand apart. Their lowest pins lie 48 nm above their edge,
# and M4 wants 72 nm between a pin's wire and the obstruction of the macro
# below. The gap is whole rows and whole M4 tracks, so that the upper macro's
# pins stay on tracks.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_pitch   [[[[ord::get_db] getTech] findLayer M4] getPitch]
set stack_gap  $row_height
while {$stack_gap % $m4_pitch != 0} {
  incr stack_gap $row_height
}

# Stack the columns on the south core edge, since rows below them would be short
set x [expr {[$core xMin] + $west_zone}]
set tallest 0
set mouths {}
foreach pair $pairs {
  foreach column $pair orient {MY R0} {
    set y [$core yMin]
    foreach inst $column {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set top [expr {$y + [[$inst getMaster] getHeight]}]
      set y   [expr {$top + $stack_gap}]
    }
    set tallest [expr {max($tallest, $top)}]
    if {$orient eq "MY"} {
      set channel_left [expr {$x + [[[lindex $column 0] getMaster] getWidth]}]
      set x [expr {$channel_left + $channel}]
    } else {
      lappend mouths [list $channel_left $x $top]
      set x [expr {$x + [[[lindex $column 0] getMaster] getWidth]}]
    }
  }
}

if {$single ne ""} {
  set channel_left $x
  set x [expr {$x + $channel / 2}]
  $single setOrient R0
  $single setLocation $x [$core yMin]
  $single setPlacementStatus FIRM
  set top [expr {[$core yMin] + [[$single getMaster] getHeight]}]
  lappend mouths [list $channel_left $x $top]
  lappend pairs [list [list $single]]
}

set band [expr {[$core yMax] - $tallest}]
if {$band < 10 * $dbu} {
  utl::error FLW 903 "floorplan: the north band of [microns $band] um is too low for the logic above the macros"
}

# ==============================================================================
# Halos and channel mouths
# ==============================================================================

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach pair $pairs {
  foreach column $pair {
    foreach inst $column {
      odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    }
  }
}

# Soft blockages keep the placer from filling the channel ends where the
# channel wiring turns into the north band.
set mouth_depth [expr {round(5.4 * $dbu)}]
set mouth_rise  [expr {round(2.7 * $dbu)}]
foreach mouth $mouths {
  lassign $mouth left right top
  set blockage [odb::dbBlockage_create $block $left [expr {$top - $mouth_depth}] $right [expr {$top + $mouth_rise}]]
  $blockage setSoft
}

# ==============================================================================
# Summary
# ==============================================================================

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double($core_width) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]

set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]

puts "floorplan: core [microns $core_width] x [microns [expr {[$core yMax] - [$core yMin]}]] um"
puts "floorplan: macros [format %.0f $macro_area] um2, cells [format %.0f $cell_area] um2"
puts "floorplan: utilization [format %.1f $utilization] %"
puts "floorplan: channels [microns $channel] um, north band [microns $band] um"
