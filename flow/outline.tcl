source [file join [file dirname [info script]] plan.tcl]

# The stock floorplan step repairs timing before any step bars cells.
set_dont_use $::env(DONT_USE_CELLS)

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# synthesized area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core of the planned utilization, long edges north and south
set core_area [expr {($cell_area + $macro_area) / $plan(utilization)}]
set core_width [snap [expr {sqrt($core_area * $plan(aspect))}] $plan(grid_x)]
set core_height [snap [expr {$core_width / $plan(aspect)}] $plan(grid_y)]

# A frozen outline wins over the computed one once it is chosen.
if {[llength $plan(core_frozen)] == 2} {
  lassign $plan(core_frozen) core_width core_height
}

set margin $plan(margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "die_area $::env(DIE_AREA)"
puts $report "core_area $::env(CORE_AREA)"
close $report
puts "outline: core [format %.3f $core_width] x [format %.3f $core_height] um for [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros"
