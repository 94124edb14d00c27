set project $::env(PROJECT_ROOT)
set platform $::env(PLATFORM_DIR)
set base $::env(ECO_BASE)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set prefix $::env(ECO_PREFIX)
set macros {fakeram7_128x64 fakeram_256x64 fakeram7_64x256}
file mkdir $results $reports

# both corners, as the flow repairs them
define_corners slow fast
foreach corner {slow fast} {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $base/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SDC_MODE) flow
source $project/constraints/md_lane.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $platform/fastroute.tcl

proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc report_state {label} {
  foreach corner {slow fast} {
    puts "$label $corner"
    report_checks -path_delay max -corner $corner -format slack_only
    report_checks -path_delay min -corner $corner -format slack_only
  }
}

# placed cells and wires of the start, to count what the ECO moves
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set start_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set start_wires [$net getName] [$wire getLength]
  }
}

global_route -start_incremental

# network edits of the patch
set eco_cells {}
set eco_nets {}
set touched_nets {}

proc eco_net {name} {
  global block eco_nets
  odb::dbNet_create $block $name
  lappend eco_nets $name
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_cell {name master pins} {
  global block eco_cells touched_nets
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect [find_net $net]
    lappend touched_nets $net
  }
  lappend eco_cells $name
}

set eco_endpoints {}
proc eco_rewire {instance pin net} {
  global block touched_nets eco_endpoints
  set inst [$block findInst $instance]
  set iterm [$inst findITerm $pin]
  lappend eco_endpoints "[$inst getName]/$pin"
  lappend touched_nets [[$iterm getNet] getName] $net
  $iterm disconnect
  $iterm connect [find_net $net]
}

set removed_cells {}
proc eco_remove {instance} {
  global block touched_nets removed_cells
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets [$net getName]
    }
  }
  lappend removed_cells $instance
  odb::dbInst_destroy $inst
}

# input buffers for ports that had no loads, as the flow buffers every input
set input_buffers {}
proc eco_input_buffer {port} {
  global block prefix input_buffers touched_nets
  set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [get_nets $port] \
    -buffer_name ${prefix}_input -net_name ${prefix}_input_net]
  lappend input_buffers [get_full_name $buffer]
  lappend touched_nets $port
}

source $::env(ECO_PATCH)

# nets left with no pins at all
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco cells added [llength $eco_cells], removed [llength $removed_cells], nets added [llength $eco_nets]"

# new cells start at the centre of the placed cells they connect to; three
# rounds let cells that only reach other new cells follow them
set new_places {}
for {set round 0} {$round < 3} {incr round} {
  foreach name $eco_cells {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        set peer_name [$peer getName]
        if {[dict exists $new_places $peer_name]} {
          lassign [dict get $new_places $peer_name] x y
        } elseif {[$peer isPlaced] && [lsearch -exact $eco_cells $peer_name] < 0} {
          lassign [$peer getLocation] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      dict set new_places $name [list $x $y]
    }
  }
}

foreach name $eco_cells {
  lassign [dict get $new_places $name] x y
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# New cells take free sites near their start, and every other cell is locked
# while they are legalized. Fillers within a few microns of them are removed
# first, since the rows hold no free site, and are put back after routing.
proc place_new_cells {names} {
  global block
  set window [expr {int(3.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set points {}
  foreach name $names {
    lappend points {*}[[$block findInst $name] getLocation]
  }
  set freed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] fx fy
    foreach {x y} $points {
      if {abs($fx - $x) < $window && abs($fy - $y) < $window} {
        odb::dbInst_destroy $inst
        incr freed
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco placed [llength $names] cells, fillers removed $freed"
}

foreach name $input_buffers {
  set inst [$block findInst $name]
  set pin [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
  set box [$pin getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend eco_nets [$net getName]
    }
  }
  dict set new_places $name [list [$box xMin] [$box yMin]]
}
set eco_cells [concat $eco_cells $input_buffers]
place_new_cells $eco_cells
foreach name $eco_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign [dict get $new_places $name] sx sy
  puts [format "eco place %s %s at %.3f %.3f, %.2f um from its start" $name [[$inst getMaster] getName] \
    [um $x] [um $y] [um [expr {abs($x - $sx) + abs($y - $sy)}]]]
}

proc destroy_wires {names} {
  global block
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires [concat $touched_nets $eco_nets]
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

proc report_endpoints {label} {
  global eco_endpoints
  foreach endpoint $eco_endpoints {
    foreach corner {slow fast} {
      puts "$label $corner"
      report_checks -to [get_pins $endpoint] -corner $corner -path_delay min_max -format end
    }
  }
}

estimate_parasitics -global_routing
report_state "eco global route"
report_endpoints "eco global route"

# Hold on the new paths, at the flow's margin of 10 ps. Delay buffers go
# in front of the changed registers alone, since the stock hold repair also
# resized some 2,000 cells that the change does not reach.
set hold_margin 10.0
set hold_cells {}
for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  set inserted {}
  foreach endpoint $eco_endpoints {
    set pin [get_pins $endpoint]
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_margin} continue
    set count [expr {int(ceil(($hold_margin - $slack) / 12.0))}]
    puts [format "eco hold round %d: %s at %.2f ps, %d buffers" $round $endpoint $slack $count]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name ${prefix}_hold -net_name ${prefix}_hold_net]
      lappend inserted [get_full_name $buffer]
    }
  }
  if {![llength $inserted]} {
    global_route -end_incremental
    break
  }
  place_new_cells $inserted
  lappend hold_cells {*}$inserted
  global_connect
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_hold.rpt
  estimate_parasitics -global_routing
}
puts "eco hold cells [llength $hold_cells]: $hold_cells"
report_state "eco repaired"
report_endpoints "eco repaired"

# routing of the changed nets, then fill
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
filler_placement -prefix ${prefix}_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# what the ECO moved, against the start
set moved 0
set resized 0
set added 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  incr kept
  if {![dict exists $start_places $name]} {
    incr added
    continue
  }
  lassign [dict get $start_places $name] x y master
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]
  if {$wire eq "NULL"} continue
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] != [$wire getLength]} {
    incr rerouted
  }
}
set removed [expr {[dict size $start_places] - ($kept - $added)}]
puts "eco summary: cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted $rerouted"

estimate_parasitics -global_routing
report_state "eco final"
write_db $results/6_1_fill.odb
