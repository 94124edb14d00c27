set project $::env(PROJECT_ROOT)
source $project/flow/plan.tcl
set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

read_db $results/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
# the faulty cases of tests/cases alter the design here
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# outline
set ratio [expr {$core_width / $core_height}]
verdict outline_aspect [expr {abs($ratio - $plan(aspect)) < 0.02 * $plan(aspect)}] \
  [format "core %.2f x %.2f um, width over height %.3f" $core_width $core_height $ratio]
set outline_report [file join [file dirname [file dirname [file dirname [file dirname $results]]]] reports asap7 md_lane [file tail $results] outline.txt]
if {[file exists $outline_report]} {
  set in [open $outline_report]
  set text [read $in]
  close $in
  if {[regexp {utilization_pct ([0-9.]+)} $text -> start]} {
    verdict start_utilization [expr {abs($start - 100 * $plan(utilization)) <= 1.0}] "$start% at the floorplan"
  } else {
    verdict start_utilization 0 "no utilization_pct in $outline_report"
  }
} else {
  verdict start_utilization 0 "no $outline_report"
}
set want_core $plan(core_frozen)
verdict outline_size [expr {[llength $want_core] == 2 && abs($core_width - [lindex $want_core 0]) < 1e-3 &&
                            abs($core_height - [lindex $want_core 1]) < 1e-3}] \
  [format "core %.3f x %.3f um, the plan's %s" $core_width $core_height $want_core]
verdict core_grid [expr {abs($core_lx / $plan(grid_x) - round($core_lx / $plan(grid_x))) < 1e-6 &&
                         abs($core_height / $plan(grid_y) - round($core_height / $plan(grid_y))) < 1e-6}] \
  "core corner or height off the 0.432/2.16 um grid"

# macros: query, status, grid, orientation, overlap
set boxes {}
foreach {wrapper master} $plan(masters) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "^$wrapper\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict macro_$wrapper 0 "[llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set box_um [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict set boxes $wrapper $box_um
  dict set orients $wrapper [$inst getOrient]
  lassign $box_um lx ly ux uy
  set problems {}
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "master [[$inst getMaster] getName]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {$lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6} {
    lappend problems "outside the core"
  }
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    lappend problems "y [format %.3f $ly] off the M4 track pitch"
  }
  verdict macro_$wrapper [expr {![llength $problems]}] [join $problems ", "]
}
set overlaps {}
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [dict get $boxes [lindex $names $i]] alx aly aux auy
    lassign [dict get $boxes [lindex $names $j]] blx bly bux buy
    if {$alx < $bux - 1e-6 && $blx < $aux - 1e-6 && $aly < $buy - 1e-6 && $bly < $auy - 1e-6} {
      lappend overlaps "[lindex $names $i]/[lindex $names $j]"
    }
  }
}
verdict macro_overlap [expr {![llength $overlaps]}] [join $overlaps ", "]

if {[dict size $boxes] == [llength $plan(masters)] / 2} {
  # column: flush west from the south, pins east, stacked without gaps
  set y $core_ly
  set column_ux 0.0
  set problems {}
  foreach wrapper $plan(column) {
    lassign [dict get $boxes $wrapper] lx ly ux uy
    if {abs($lx - $core_lx) > 1e-3 || abs($ly - $y) > 1e-3} {
      lappend problems "$wrapper at [format %.3f $lx] [format %.3f $ly]"
    }
    if {[dict get $orients $wrapper] ne "MY"} {
      lappend problems "$wrapper [dict get $orients $wrapper], pins not east"
    }
    set y [expr {$uy + $plan(column_gap)}]
    set column_ux [expr {max($column_ux, $ux)}]
  }
  verdict macro_column [expr {![llength $problems]}] [join $problems ", "]

  # channel east of the column
  set nearest 1e9
  foreach wrapper [dict keys $boxes] {
    if {$wrapper in $plan(column)} {
      continue
    }
    lassign [dict get $boxes $wrapper] lx ly ux uy
    set nearest [expr {min($nearest, $lx - $column_ux)}]
  }
  verdict column_channel [expr {$nearest >= 20.0}] [format "%.2f um east of the column" $nearest]

  # edge memories: flush south, pins facing a shared channel in each pair
  set problems {}
  foreach pair $plan(edge_pairs) {
    lassign $pair west east
    lassign [dict get $boxes $west] wlx wly wux wuy
    lassign [dict get $boxes $east] elx ely eux euy
    foreach wrapper $pair box [list [dict get $boxes $west] [dict get $boxes $east]] {
      if {abs([lindex $box 1] - $core_ly) > 1e-3} {
        lappend problems "$wrapper not flush south"
      }
    }
    if {[dict get $orients $west] ne "MY" || [dict get $orients $east] ne "R0"} {
      lappend problems "$west [dict get $orients $west] and $east [dict get $orients $east] do not face each other"
    }
    set channel [expr {$elx - $wux}]
    if {$channel < 14.0 || $channel > 17.0} {
      lappend problems [format "channel %.2f um between %s and %s" $channel $west $east]
    }
  }
  verdict edge_pairs [expr {![llength $problems]}] [join $problems ", "]

  # rate table: flush north, clear of the column
  lassign [dict get $boxes $plan(rate)] lx ly ux uy
  set problems {}
  if {abs($uy - $core_uy) > 1e-3} {
    lappend problems "not flush north"
  }
  if {$lx - $column_ux < $plan(rate_clearance)} {
    lappend problems [format "%.2f um from the column" [expr {$lx - $column_ux}]]
  }
  verdict macro_rate [expr {![llength $problems]}] [join $problems ", "]
}

# pins by edge and layer
set die [$block getDieArea]
proc edge_of {box die} {
  set gaps [list left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  set least 1e18
  foreach {edge gap} $gaps {
    if {$gap < $least} {
      set least $gap
      set best $edge
    }
  }
  return $best
}
set sides [list left $plan(ms_pins) right $plan(east_pins) top $plan(north_pins) bottom $plan(south_pins)]
set problems {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend problems "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [edge_of $box $die]
  if {$want eq "" || $edge ne $want || $layer ni [dict get $plan(pin_layers) $want]} {
    lappend problems "$name on $edge $layer"
  }
  incr count
}
verdict pin_sides [expr {![llength $problems]}] "[llength $problems] of $count: [lrange $problems 0 7]"

# routing layers and supply pins
set config [open $project/flow/config.mk]
set text [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> low
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> high
verdict routing_layers [expr {[info exists low] && [info exists high] && [list $low $high] eq $plan(signal_layers)}] \
  "config.mk routes [expr {[info exists low] ? $low : "?"}] to [expr {[info exists high] ? $high : "?"}]"
set top_level [[$tech findLayer [lindex $plan(signal_layers) 1]] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$type in {POWER GROUND}} {
        if {[$layer getName] ne $plan(supply_pin_layer)} {
          lappend problems "[$bterm getName] pin on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict pin_layers [expr {![llength $problems]}] [lrange $problems 0 7]

# supplies: every supply pin on a net of its kind
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $problems]}] "[llength $problems] open: [lrange $problems 0 5]"

# taps within reach of every cell, in its own row
set row_height [expr {round(0.27 * $dbu)}]
set row_base [$core yMin]
proc row_of {box} {
  expr {int(floor((([$box yMin] + [$box yMax]) / 2.0 - $::row_base) / $::row_height))}
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [row_of $box] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict for {row xs} $taps {
  dict set taps $row [lsort -integer $xs]
}
set reach [expr {round($plan(tap_distance) * $dbu)}]
set far {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [row_of $box]
  set best 1e18
  if {[dict exists $taps $row]} {
    foreach tap [dict get $taps $row] {
      set best [expr {min($best, abs($tap - $x))}]
      if {$tap > $x} {
        break
      }
    }
  }
  if {$best > $reach} {
    lappend far [$inst getName]
  }
}
verdict taps [expr {![llength $far] && $cells > 0}] "[llength $far] of $cells cells farther than $plan(tap_distance) um: [lrange $far 0 3]"

# what drives a net, through buffers and inverters: a port or a flop name
proc follow_back {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          return [$inst getName]
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# the D pins that a net reaches through buffers and inverters
proc flop_readers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# scan chains against the chain file
set chain_file $results/scan_chains.txt
if {![file exists $chain_file]} {
  verdict scan_chains 0 "no $chain_file"
} else {
  set in [open $chain_file]
  set chains {}
  foreach line [split [read $in] \n] {
    if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)} $line -> chain clock in_port out_port length]} {
      dict set chains $chain [list $clock $in_port $out_port $length {}]
      set current $chain
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set entry [dict get $chains $current]
      lset entry 4 [concat [lindex $entry 4] [list $name]]
      dict set chains $current $entry
    }
  }
  close $in
  set problems {}
  if {[dict size $chains] != $plan(chains)} {
    lappend problems "[dict size $chains] chains"
  }
  set lengths {}
  dict for {chain entry} $chains {
    lassign $entry clock in_port out_port length members
    set want [expr {$chain in $plan(hclk_chains) ? "hclk" : "clk"}]
    if {$clock ne $want} {
      lappend problems "chain $chain on $clock"
    }
    dict lappend lengths $clock [llength $members]
    # Repair may have put buffers into the scan nets; they are followed back.
    set previous $in_port
    foreach name $members {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [follow_back [[$inst findITerm SI] getNet]] ne $previous} {
        lappend problems "chain $chain broken at $name"
        break
      }
      set previous $name
    }
    if {[follow_back [[$block findBTerm $out_port] getNet]] ne $previous} {
      lappend problems "chain $chain does not reach $out_port"
    }
  }
  dict for {chain entry} $chains {
    foreach name [lindex $entry 4] {
      dict set domain_of $name [lindex $entry 0]
    }
  }
  # No chain ends on the first stage of a synchronizer: a flop loaded from the
  # other domain or an asynchronous input that feeds one flop alone.
  dict for {chain entry} $chains {
    set last [$block findInst [lindex [lindex $entry 4] end]]
    if {$last eq "NULL"} {
      continue
    }
    set source [follow_back [[$last findITerm D] getNet]]
    set foreign [expr {$source in $plan(asynchronous_inputs) ||
                       ([dict exists $domain_of $source] && [dict get $domain_of $source] ne [lindex $entry 0])}]
    set first [lindex $plan(sync_stages) 0]
    set named [regexp "\\.$first\(\\$|\$\)" [$last getName]]
    if {$named || ($foreign && [llength [flop_readers [[$last findITerm QN] getNet]]] == 1)} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  dict for {clock list} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    if {$spread > 2} {
      lappend problems "$clock chains from [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list]"
    }
  }
  set unchained 0
  set chained {}
  dict for {chain entry} $chains {
    foreach name [lindex $entry 4] {
      dict set chained $name 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
      incr unchained
    }
  }
  if {$unchained} {
    lappend problems "$unchained scan flops in no chain"
  }
  verdict scan_chains [expr {![llength $problems]}] [lrange $problems 0 7]

  # the constraints give the same chains to hclk
  set sdc [open $project/constraints/md_lane.sdc]
  set text [read $sdc]
  close $sdc
  set found [regexp -line {^set hclk_chains \{([^\}]*)\}} $text -> sdc_chains]
  verdict scan_clocks [expr {$found && [lsort -integer $sdc_chains] eq [lsort -integer $plan(hclk_chains)]}] \
    "the constraints put chains [expr {$found ? $sdc_chains : "?"}] on hclk, the plan $plan(hclk_chains)"
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
