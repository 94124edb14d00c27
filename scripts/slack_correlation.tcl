# endpoint slack in one timing session of a saved layout
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set stage $::env(CORR_STAGE)

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
    }
  }
  foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $results/$stage.odb

# constraints as the flow saved them, or the functional mode read anew
if {$::env(CORR_SDC) eq "flow"} {
  read_sdc $results/$stage.sdc
} else {
  set ::SIGNOFF_MODE $::env(CORR_SDC)
  set ::clock_tree_built 1
  source $::env(PROJECT_ROOT)/constraints/md_lane.sdc
  set_propagated_clock [all_clocks]
}

# parasitics
set parasitics $::env(CORR_PARASITICS)
source $::env(LAYER_PARASITICS_FILE)
if {$parasitics eq "estimate"} {
  estimate_parasitics -global_routing
} else {
  foreach item [split $parasitics ,] {
    lassign [split $item =] corner file
    read_spef -corner $corner $file
  }
}

# slack of each endpoint at its corner
set in [open $::env(CORR_ENDS)]
set out [open $::env(CORR_OUT) w]
foreach line [split [string trim [read $in]] \n] {
  lassign [split $line \t] corner check pin
  set delay [expr {$check eq "hold" ? "min" : "max"}]
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    error "slack_correlation: no path to $pin at $corner"
  }
  set slack [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
  puts $out "$corner\t$check\t$pin\t$slack"
}
close $out
