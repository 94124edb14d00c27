# four buffers on the clock pin of the ec_valid port register
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set flop NULL
foreach inst [$block getInsts] {
  if {[string match {*.ec_valid_q$*} [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq "NULL"} {
  error "clock_port_late: no ec_valid port register"
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$flop getLocation]
for {set stage 1} {$stage <= 4} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_clock_buffer_$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
