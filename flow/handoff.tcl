set project $::env(PROJECT_ROOT)
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
set step $::env(HANDOFF_STEP)
if {$step ni {views liberty check compare}} {
  error "handoff: unknown step $step"
}
set macros {fakeram7_128x64 fakeram_256x64 fakeram7_64x256}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

proc read_corner {platform macros corner} {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# netlist, abstract and parasitics
if {$step eq "views"} {
  read_db $results/6_final.odb
  set block [ord::get_db_block]

  # Fill, decap and tap cells have no signal pins and are left out of the netlist.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "BLOCK"} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/md_lane.v
  puts "netlist without [llength $physical] physical-only masters"

  write_abstract_lef -bloat_occupied_layers $handoff/md_lane.lef

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/md_lane.spef
  puts "spef extracted with $platform/rcx_patterns.rules"

  set die [$block getDieArea]
  set out [open $work/die.txt w]
  puts $out [format "%.3f %.3f" [um [$die dx]] [um [$die dy]]]
  close $out
}

# timing model of one corner
if {$step eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  read_corner $platform $macros $corner
  read_db $results/6_final.odb

  # The top brings its own drivers and loads, so the board's stay out of the
  # copy of the constraints that the model is written from.
  set in [open $project/constraints/md_lane.sdc]
  set text [read $in]
  close $in
  set kept {}
  set dropped 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_load|set_drive)\M} $line]} {
      incr dropped
      continue
    }
    if {[regexp {set_driving_cell|set_load|set_drive} $line]} {
      error "handoff: cannot drop this line of the SDC: $line"
    }
    lappend kept $line
  }
  if {!$dropped} {
    error "handoff: the SDC has no driving cell or load lines to drop"
  }
  set sdc $work/md_lane.func.sdc
  set out [open $sdc w]
  puts -nonewline $out [join $kept \n]
  close $out

  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $handoff/md_lane.spef

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name md_lane_$corner -cell_name md_lane $handoff/md_lane_$corner.lib
}

# read-back of one corner's view with the abstract
if {$step eq "check"} {
  source $project/flow/plan.tcl
  set corner $::env(HANDOFF_CORNER)
  set failures 0
  read_lef $tech_lef
  read_lef $handoff/md_lane.lef
  read_liberty $handoff/md_lane_$corner.lib

  set master [[ord::get_db] findMaster md_lane]
  if {$master eq "NULL"} {
    error "handoff: md_lane.lef holds no md_lane macro"
  }
  set in [open $work/die.txt]
  lassign [read $in] die_x die_y
  close $in
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {abs($width - $die_x) > 0.001 || abs($height - $die_y) > 0.001} {
    puts "FAIL lef_size: $width x $height um against the die's $die_x x $die_y um"
    incr failures
  } else {
    puts "PASS lef_size $width x $height um"
  }

  # pins by edge and layer, supplies on the top layer
  set sides [list left $plan(ms_pins) right $plan(east_pins) top $plan(north_pins) bottom $plan(south_pins)]
  set problems {}
  set count 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $plan(supply_pin_layer)} {
            lappend problems "$name on [[$box getTechLayer] getName]"
          }
        }
      }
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
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {$box eq ""} {
      lappend problems "$name has no shape"
      continue
    }
    set gaps [list left [$box xMin] right [expr {[$master getWidth] - [$box xMax]}] \
      bottom [$box yMin] top [expr {[$master getHeight] - [$box yMax]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    set layer [[$box getTechLayer] getName]
    if {$want eq "" || $edge ne $want || $layer ni [dict get $plan(pin_layers) $want]} {
      lappend problems "$name on $edge $layer"
    }
    incr count
  }
  if {[llength $problems]} {
    puts "FAIL lef_pins: [llength $problems] of [llength [$master getMTerms]]: [lrange $problems 0 7]"
    incr failures
  } else {
    puts "PASS lef_pins $count signal pins on their edges and layers"
  }

  # Arcs of a few ports, read on a block instance with no wires, so at the
  # first slew and load of each table.
  set out [open $work/top_$corner.v w]
  puts $out "module handoff_top ();\n  md_lane u_block ();\nendmodule"
  close $out
  read_verilog $work/top_$corner.v
  link_design handoff_top

  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [get_lib_pins -quiet md_lane_$corner/md_lane/[$mterm getName]] eq ""} {
      puts "FAIL lib_pins: [$mterm getName] of the LEF is not in the Liberty view"
      incr failures
    }
  }

  set out [open $work/readback_$corner.txt w]
  foreach {port clock} {
    ec_valid clk  fs_last clk  ms_src_ready clk  ahb_hrdata[0] hclk  irq hclk
    ms_src_valid clk  ms_pred_data[0] clk  ec_ready clk  ahb_haddr[2] hclk  ahb_hwdata[0] hclk
  } {
    set found 0
    foreach edge [get_timing_edges -from u_block/$clock -to u_block/$port] {
      set early [expr {min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
      set late [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      regexp {^\S+ -> \S+ (.*)$} [get_property $edge full_name] -> role
      set kind [dict get {{Reg Clk to Q} clock_to_out setup setup hold hold} $role]
      lappend figures($port,$kind) $early $late
      incr found
    }
    if {!$found} {
      puts "FAIL arcs: no arc from $clock to $port"
      incr failures
    }
  }
  foreach key [lsort -dictionary [array names figures]] {
    lassign [split $key ,] port kind
    set values $figures($key)
    set line [format "%-16s %-10s %8.1f %8.1f" $port $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $out $line
    puts "$corner $line"
  }
  close $out
  if {$failures} {
    exit 1
  }
}

# fast against slow, arc by arc
if {$step eq "compare"} {
  foreach corner {slow fast} {
    set in [open $work/readback_$corner.txt]
    foreach line [split [string trim [read $in]] \n] {
      if {[llength $line] != 4} {
        error "handoff: cannot read this line of readback_$corner.txt: $line"
      }
      lassign $line port kind early late
      set figure($corner,$port,$kind) $late
    }
    close $in
  }
  set failures 0
  set compared 0
  foreach key [lsort [array names figure slow,*]] {
    lassign [split $key ,] - port kind
    if {![info exists figure(fast,$port,$kind)]} {
      puts "FAIL compare: $port $kind is missing at the fast corner"
      incr failures
    } elseif {$kind ni {setup hold} && $figure(fast,$port,$kind) >= $figure(slow,$port,$kind)} {
      puts "FAIL compare: $port $kind is $figure(fast,$port,$kind) ps fast and $figure(slow,$port,$kind) ps slow"
      incr failures
    } elseif {$kind eq "clock_to_out"} {
      incr compared
    }
  }
  if {!$compared} {
    puts "FAIL compare: no clock-to-output arc to compare"
    incr failures
  }
  if {$failures} {
    exit 1
  }
  puts "PASS compare: $compared clock-to-output arcs faster at the fast corner"
}
