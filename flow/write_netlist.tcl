# netlist of a saved stage for the equivalence check, without the scan outputs
# and without cells that have no signal pin (taps, fill and decaps)
read_db $::env(FLOW_RESULTS)/$::env(NETLIST_STAGE).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "write_netlist: left out [join $physical { }]"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
