set project $::env(PROJECT_ROOT)
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
set step $::env(HANDOFF_STEP)
if {$step ni {views spef liberty check compare sdc sdc_check}} {
  error "handoff: unknown step $step"
}
set macros {fakeram7_128x64 fakeram_256x64 fakeram7_64x256}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

proc read_corner {platform macros corner args} {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$args [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
    }
  }
  foreach macro $macros {
    read_liberty {*}$args $platform/lib/NLDM/$macro.lib
  }
}

# late arrival of a clock's rising edge at a pin, in ps
proc late_clock_arrival {clock pin} {
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff: cannot read the arrival at $pin: $text"
  }
  expr {$late - $rise}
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

  # DEF for the extraction, which reads no database of this session
  write_def $work/md_lane.def

  set die [$block getDieArea]
  set out [open $work/die.txt w]
  puts $out [format "%.3f %.3f" [um [$die dx]] [um [$die dy]]]
  close $out
}

# parasitics, extracted as sign-off extracts them
# The router's own extraction came out some 10% above sign-off's in
# capacitance, 7 ps of slack on the worst output port, so this step runs in
# OpenROAD with the same rules.
if {$step eq "spef"} {
  read_lef $tech_lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $work/md_lane.def

  # The technology LEF gives the cut layers no resistance, so each via takes
  # the kit's figure from setRC.tcl (kilohms there, ohms in the database).
  set in [open $platform/setRC.tcl]
  set vias {}
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
      lappend vias $layer
    }
  }
  close $in
  if {![llength $vias]} {
    error "handoff: $platform/setRC.tcl gives no via resistance"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/md_lane.spef
  puts "spef extracted with $platform/rcx_patterns.rules, via resistance on $vias"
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

# hand-off constraints of one mode
# The project SDC is run with its commands recorded as called, so that
# variables, loops and the mean-arrival references come out resolved. Only
# the slow corner is loaded, so the reference pin is the register nearest the
# mean arrival at SS, the pin that sign-off picks in its SS session. Chosen on
# both corners together, it put the worst port slack at SS 1.4 ps away from
# sign-off's on the closure-pass layout.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set source_sdc [file normalize $project/constraints/md_lane.sdc]
  read_corner $platform $macros slow
  read_db $results/6_final.odb
  read_spef $handoff/md_lane.spef

  set carried {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_timing_derate set_case_analysis set_load set_driving_cell set_input_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path}
  set queries {get_ports get_pins get_clocks get_lib_cells get_cells get_nets all_inputs all_outputs all_clocks}
  set plain {set if elseif else for foreach incr expr source error}

  # Every command of the project SDC must be one that is carried over.
  set in [open $source_sdc]
  set lines [split [read $in] \n]
  close $in
  foreach line $lines {
    if {[regexp {^\s*([A-Za-z_]\w*)} $line -> word] && $word ni [concat $carried $plain]} {
      error "handoff: the hand-off SDC cannot carry this line: $line"
    }
  }

  namespace eval carry {
    variable calls {}
    variable found {}
    variable ran {}
  }
  set carry::file $source_sdc

  proc carry::word {value} {
    variable found
    if {[dict exists $found $value]} {
      return "\[[dict get $found $value]\]"
    }
    if {[llength $value] && [regexp {^_[0-9a-f]+_p_(Pin|Port|Clock)$} [lindex $value 0] -> kind]} {
      set names {}
      foreach object $value {
        if {![regexp "^_\[0-9a-f\]+_p_${kind}\$" $object]} {
          error "handoff: cannot write the objects $value"
        }
        lappend names [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
      }
      set query [dict get {Pin get_pins Port get_ports Clock get_clocks} $kind]
      if {[llength $names] == 1} {
        set names [lindex $names 0]
      }
      return "\[[list $query $names]\]"
    }
    if {[regexp {_p_[A-Z]} $value]} {
      error "handoff: cannot write the objects $value"
    }
    list $value
  }

  proc carry::text {command arguments} {
    set words [list $command]
    foreach value $arguments {
      lappend words [word $value]
    }
    join $words
  }

  # Only calls from the SDC's own lines count, not those of the procs it uses.
  proc carry::site {frame} {
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $carry::file} {
      return [dict get $frame line]
    }
    return ""
  }

  proc carry::ran {args} {
    if {[info level] == 1} {
      set line [site [info frame -2]]
      if {$line ne ""} {
        dict set carry::ran $line 1
      }
    }
  }

  foreach command $carried {
    rename ::$command ::carry::real_$command
    proc ::$command {args} [string map [list @ $command] {
      if {[info level] == 1} {
        set line [carry::site [info frame -1]]
        if {$line ne ""} {
          lappend carry::calls [list $line @ [carry::text @ $args]]
          dict set carry::ran $line 1
        }
      }
      tailcall ::carry::real_@ {*}$args
    }]
  }
  foreach command $queries {
    rename ::$command ::carry::real_$command
    proc ::$command {args} [string map [list @ $command] {
      set result [::carry::real_@ {*}$args]
      if {[info level] == 1 && $result ne ""} {
        dict set carry::found $result [carry::text @ $args]
      }
      return $result
    }]
  }
  trace add execution set enter carry::ran

  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  source $source_sdc
  trace remove execution set enter carry::ran
  foreach command [concat $carried $queries] {
    rename ::$command {}
    rename ::carry::real_$command ::$command
  }
  if {![llength $carry::calls]} {
    error "handoff: no constraint of $source_sdc was recorded"
  }

  # comment blocks of the project SDC, with the lines that each speaks for
  set blocks {}
  set count [llength $lines]
  for {set at 0} {$at < $count} {incr at} {
    if {![regexp {^(\s*)#} [lindex $lines $at] -> indent]} continue
    set depth [string length $indent]
    set first [expr {$at + 1}]
    set text {}
    while {$at < $count && [regexp {^\s*(#.*)$} [lindex $lines $at] -> comment]} {
      lappend text $comment
      incr at
    }
    set last $at
    while {$last < $count} {
      set line [lindex $lines $last]
      regexp {^(\s*)} $line -> space
      if {[string trim $line] ne "" && ([string length $space] < $depth ||
          ([regexp {^\s*#} $line] && [string length $space] <= $depth))} break
      incr last
    }
    set live 0
    foreach number [dict keys $carry::ran] {
      if {$number > $at && $number <= $last} {
        set live 1
      }
    }
    lappend blocks [list $first $last $live $text]
    incr at -1
  }

  # The mode selection at the head of the project SDC has no counterpart here.
  set start [tcl::mathfunc::min {*}[lmap call $carry::calls { lindex $call 0 }]]

  set clocks [lsearch -all -index 1 $carry::calls create_clock]
  set propagate [lindex $clocks end]
  set out {}
  set index 0
  foreach call $carry::calls {
    lassign $call line command text
    foreach block $blocks {
      lassign $block first last live comment
      if {$live && $first < $line && $last >= $start && ![info exists shown($first)]} {
        set shown($first) 1
        if {[llength $out] && ![string match #* [lindex $out end]]} {
          lappend out ""
        }
        lappend out {*}$comment
      }
    }
    lappend out $text
    if {$index == $propagate} {
      lappend out {set_propagated_clock [all_clocks]}
    }
    incr index
  }

  # reference pins and their arrival against the mean, for the head of the file
  set head [list "# generated by flow/handoff.tcl from constraints/md_lane.sdc, mode $mode, times in ps" \
    "# Port delays count from the clock pin of the register nearest the mean arrival of its clock" \
    "# at the slow corner (SS), so they follow the clock tree at either corner. Arrival at SS, in ps:"]
  set pins {}
  foreach call $carry::calls {
    if {[regexp {(-clock) (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} [lindex $call 2] -> - clock pin]} {
      dict set pins $clock $pin
    }
  }
  set out_file [open $work/reference_$mode.txt w]
  dict for {clock pin} $pins {
    set words [list "#   $clock $pin"]
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    foreach corner {slow} {
      set mean [mean_clock_arrival $clock]
      with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff: cannot read the arrival at $pin: $text"
      }
      set arrival [expr {($early + $late) / 2 - $rise}]
      lappend words [format "%s %.1f (mean %.1f)" $corner $arrival $mean]
      puts $out_file [format "%s %s %s %.3f %.3f" $clock $pin $corner $arrival $mean]
      puts [format "reference %s %s %s %.3f ps, mean %.3f ps" $clock $pin $corner $arrival $mean]
    }
    lappend head [join $words ", "]
  }
  close $out_file

  set sdc $handoff/md_lane.$mode.sdc
  set file [open $sdc w]
  puts $file [join [concat $head [list ""] $out] \n]
  close $file
  puts "sdc $sdc: [llength $carry::calls] constraints, [array size shown] comment blocks"
}

# read-back of one mode's SDC with the netlist and SPEF, in a plain timing
# session at one corner, against sign-off's port slack
if {$step eq "sdc_check"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set sdc $handoff/md_lane.$mode.sdc
  if {[info exists ::env(HANDOFF_SDC)]} {
    set sdc $::env(HANDOFF_SDC)
  }
  set label "$mode $corner"
  set name [file rootname [file tail $sdc]].$corner
  set failures 0
  read_corner $platform $macros $corner
  read_verilog $handoff/md_lane.v
  link_design md_lane

  set log $work/$name.read.log
  log_begin $log
  set status [catch {read_sdc $sdc} message]
  log_end
  if {$status} {
    puts "FAIL $label read: $message"
    exit 1
  }
  read_spef $handoff/md_lane.spef

  # Any warning while the SDC is read is a miss, a name that matches nothing among them.
  set in [open $log]
  set warnings [lsearch -all -inline -regexp [split [read $in] \n] {^(Warning|Error)}]
  close $in
  if {[llength $warnings]} {
    puts "FAIL $label unmatched: [llength $warnings] warnings: [lrange $warnings 0 3]"
    incr failures
  } else {
    puts "PASS $label unmatched: no warning in [file tail $sdc]"
  }

  # ports as the timer holds them
  set held_sdc $work/$name.held.sdc
  write_sdc -no_timestamp $held_sdc
  set in [open $held_sdc]
  set held [split [read $in] \n]
  close $in
  set clocks {}
  set constants {}
  array unset delay
  foreach line $held {
    if {![regexp {^(create_clock|set_case_analysis|set_input_delay|set_output_delay) } $line -> command]} continue
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port] && ![regexp {\[get_ports ([^\s\{\}]+)\]$} $line -> port]} {
      error "handoff: cannot read this line of $held_sdc: $line"
    }
    if {$command eq "create_clock"} {
      lappend clocks $port
    } elseif {$command eq "set_case_analysis"} {
      lappend constants $port
    } else {
      set sides [regexp -all -inline -- {-min|-max} $line]
      if {![llength $sides]} {
        set sides {-min -max}
      }
      foreach side $sides {
        set delay([string range $command 4 end-6],$port,$side) 1
      }
    }
  }
  set missing {}
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && ($name in $clocks || $name in $constants)} continue
    if {$direction ni {input output}} {
      lappend missing "$name ($direction)"
      continue
    }
    foreach side {-min -max} {
      if {![info exists delay($direction,$name,$side)]} {
        lappend missing "$direction $name $side"
      }
    }
    lappend ${direction}s $port
  }
  if {[llength $missing]} {
    puts "FAIL $label ports: [llength $missing] without a delay: [lrange $missing 0 7]"
    incr failures
  } else {
    puts "PASS $label ports: [llength $inputs] inputs and [llength $outputs] outputs with delays,\
      clocks [lsort $clocks], held by case analysis [lsort $constants]"
  }

  # sign-off's worst port paths of this mode and corner
  set process [dict get {slow SS fast FF} $corner]
  set facts $::env(SIGNOFF_TIMING)/$mode/$process/sta.tsv
  if {![file readable $facts]} {
    puts "FAIL $label slack: sign-off's $facts cannot be read"
    exit 1
  }
  set in [open $facts]
  while {[gets $in line] >= 0} {
    if {![string match "slack\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      error "handoff: cannot read this line of $facts: $line"
    }
    lassign $fields - side role on_port slack endpoint startpoint
    if {$side ne "max"} continue
    set slack [expr {$slack * 1000.0}]
    foreach {kind here} [list input [expr {[string first / $startpoint] < 0}] output $on_port] {
      if {$here && (![info exists signoff($kind)] || $slack < [lindex $signoff($kind) 0])} {
        set signoff($kind) [list $slack $startpoint $endpoint]
      }
    }
  }
  close $in

  # Sign-off picks its own reference pin near the mean arrival at each corner,
  # and the hand-off SDC has the pin nearest the mean here at SS. Two pins at
  # the same mean can differ in late arrival by the derates of their clock
  # paths (1.1 ps on the compact layout, where sign-off's pin sits behind a
  # clock gate). The distance d between the late arrivals of the two pins
  # moves input slack by -d and output slack by +d, so the comparison allows
  # for d, both measured in this session.
  set effective $::env(SIGNOFF_TIMING)/$mode/$process/effective.sdc
  if {![file readable $effective]} {
    puts "FAIL $label reference: sign-off's $effective cannot be read"
    exit 1
  }
  set in [open $effective]
  foreach line [split [read $in] \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      set signoff_pin($clock) $pin
    }
  }
  close $in
  set references $work/reference_$mode.txt
  if {![file readable $references]} {
    puts "FAIL $label reference: $references cannot be read"
    exit 1
  }
  set in [open $references]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 5} {
      error "handoff: cannot read this line of $references: $line"
    }
    lassign $line clock pin
    if {$mode ne "func"} {
      # no port slack of this mode is compared, see below
      set distance($clock) 0.0
      continue
    }
    if {![info exists signoff_pin($clock)]} {
      puts "FAIL $label reference: no reference pin of $clock in sign-off's $effective"
      exit 1
    }
    set arrival [late_clock_arrival $clock $pin]
    set theirs [late_clock_arrival $clock $signoff_pin($clock)]
    set distance($clock) [expr {$arrival - $theirs}]
    puts [format "NOTE %s reference %s %s late %.2f ps, sign-off's %s %.2f ps" $label $clock $pin $arrival \
      $signoff_pin($clock) $theirs]
  }
  close $in

  # Only mode func is held to sign-off's figures. With scan_en held high, the
  # kit's clock-gate views leave the gated registers without a rising clock
  # edge in a plain timer (sign-off edits its copies of them), so in mode
  # shift the figures are printed and not compared.
  foreach kind {input output} {
    set option [dict get {input -from output -to} $kind]
    set ends [find_timing_paths $option [set ${kind}s] -path_delay max -group_path_count 1 -sort_by_slack]
    set verdict [expr {$mode eq "func" ? "FAIL" : "NOTE"}]
    if {![llength $ends] || ![info exists signoff($kind)]} {
      puts "$verdict $label $kind slack: no $kind port path [expr {[llength $ends] ? "in sign-off's $facts" : "here"}]"
      incr failures [expr {$verdict eq "FAIL"}]
      continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    lassign $signoff($kind) reference from to
    set clock [get_name [get_property $worst [dict get {input startpoint_clock output endpoint_clock} $kind]]]
    if {![info exists distance($clock)]} {
      error "handoff: the worst $kind path's clock $clock has no reference pin"
    }
    set shift [expr {($kind eq "input" ? -1 : 1) * $distance($clock)}]
    set text [format "%s %s slack %.2f ps, sign-off's %.2f ps" $label $kind $slack $reference]
    if {$mode eq "func"} {
      append text [format " and %+.2f ps for the reference pin" $shift]
    }
    append text " ($path)"
    if {$mode ne "func"} {
      puts "NOTE $text, not compared"
    } elseif {abs($slack - $reference - $shift) > 1.0} {
      puts "FAIL $text"
      incr failures
    } else {
      puts "PASS $text"
    }
  }
  if {$failures} {
    exit 1
  }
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
