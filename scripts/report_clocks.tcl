source $::env(PROJECT_ROOT)/flow/plan.tcl

set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set process [dict get {slow SS fast FF} $corner]

# one corner a session
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
  }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/6_final.odb
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}
read_spef $results/6_final.spef

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/md_lane.sdc
set_propagated_clock [all_clocks]

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# insertion delay and spread at every register and macro clock pin
set failures 0
foreach clock {clk hclk} {
  set sinks [all_registers -clock_pins -clock $clock]
  if {![llength $sinks]} {
    puts "FAIL $clock: no register clock pins"
    incr failures
    continue
  }
  set values {}
  foreach pin $sinks {
    set value [arrival $pin]
    if {![string is double -strict $value]} {
      puts "FAIL $clock: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend values $value
    set owner([get_full_name [get_cells -of_objects $pin]]) [list $clock $pin]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean($clock) [expr {$sum / [llength $values]}]
  puts [format "$corner %s sinks %d insertion min %.1f mean %.1f max %.1f spread %.1f ps" \
    $clock [llength $values] [lindex $values 0] $mean($clock) [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# port registers against their clock's mean arrival
set skipped {clk hclk scan_en test_mode}
foreach port [get_ports {scan_in* scan_out*}] {
  lappend skipped [get_full_name $port]
}
foreach clock {clk hclk} {
  set worst($clock) 0.0
  set count($clock) 0
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped || [get_property $port direction] in {power ground}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
  } else {
    set pins [get_fanin -to $port -startpoints_only]
  }
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell eq "" || ![info exists owner($cell)] || [info exists seen($cell)]} {
      continue
    }
    set seen($cell) 1
    lassign $owner($cell) clock clock_pin
    set offset [expr {[arrival $clock_pin] - $mean($clock)}]
    incr count($clock)
    if {abs($offset) > abs($worst($clock))} {
      set worst($clock) $offset
      set worst_pin($clock) "[get_full_name $clock_pin] ($name)"
    }
  }
}
foreach clock {clk hclk} {
  if {!$count($clock)} {
    puts "FAIL $clock port registers: none found"
    incr failures
    continue
  }
  set line [format "%s port registers %d, farthest %.1f ps from the mean at %s" \
    $clock $count($clock) $worst($clock) $worst_pin($clock)]
  if {abs($worst($clock)) > $plan(port_window_ps)} {
    puts "FAIL $corner $line, over $plan(port_window_ps) ps"
    incr failures
  } else {
    puts "PASS $corner $line"
  }
}
if {$failures} {
  exit 1
}
