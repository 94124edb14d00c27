source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# One macro per wrapper instance, found by the wrapper's name and the master.
proc find_macro {block wrapper master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    if {[regexp "^[string map {. \\.} $wrapper]\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $wrapper/u_macro"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master} {
    error "macros: $wrapper/u_macro is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

proc size_of {inst dbu} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

foreach {wrapper master} $plan(masters) {
  set macro($wrapper) [find_macro $block $wrapper $master]
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# predictor and source column, flush west from the south, pins east
set y $core_ly
set column_width 0.0
foreach wrapper $plan(column) {
  lassign [size_of $macro($wrapper) $dbu] width height
  put $macro($wrapper) $core_lx $y MY
  set y [expr {$y + $height + $plan(column_gap)}]
  set column_width [expr {max($column_width, $width)}]
}

# edge memories flush south, each pair facing a shared channel
set x [snap_up [expr {$core_lx + $column_width + $plan(column_channel)}] $plan(grid_x)]
foreach pair $plan(edge_pairs) {
  lassign $pair west east
  lassign [size_of $macro($west) $dbu] width height
  put $macro($west) $x $core_ly MY
  set x [snap_up [expr {$x + $width + $plan(edge_channel)}] $plan(grid_x)]
  lassign [size_of $macro($east) $dbu] width height
  put $macro($east) $x $core_ly R0
  set x [snap_up [expr {$x + $width}] $plan(grid_x)]
}

# rate table flush north near the centre, pins west towards the table bank
lassign [size_of $macro($plan(rate)) $dbu] width height
set x [snap_down [expr {($core_lx + $core_ux - $width) / 2}] $plan(grid_x)]
set x [expr {max($x, [snap_up [expr {$core_lx + $column_width + $plan(rate_clearance)}] $plan(grid_x)])}]
put $macro($plan(rate)) $x [expr {$core_uy - $height}] R0

foreach {wrapper master} $plan(masters) {
  set box [$macro($wrapper) getBBox]
  puts [format "macros: %-10s %-16s %-3s at %.3f %.3f" $wrapper $master [$macro($wrapper) getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Partial placement blockages north of the edge SRAMs, where the compact
# derivative's global route overflowed at the pin edge of u_edge_y1: from
# just west of the first macro's pins to the last macro's east edge, up to
# a depth above their tops, at a cap on cell density.
foreach cap $plan(edge_density_caps) {
  lassign $cap first last pin_strip depth density
  set first_box [$macro($first) getBBox]
  set last_box [$macro($last) getBBox]
  set lx [expr {[$first_box xMin] - round($pin_strip * $dbu)}]
  set ux [$last_box xMax]
  set ly [$first_box yMin]
  set uy [expr {max([$first_box yMax], [$last_box yMax]) + round($depth * $dbu)}]
  set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
  $blockage setMaxDensity $density
  puts [format "macros: cell density at most %.0f%% in %.3f %.3f %.3f %.3f" $density \
    [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] [expr {double($ux) / $dbu}] [expr {double($uy) / $dbu}]]
}
