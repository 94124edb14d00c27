# the ECO's cells highlighted on its layout; select needs the GUI
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_RESULTS)/6_final.def
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# cells of the patch and its hold buffers, not the refill
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "$::env(ECO_PREFIX)_*" $name] && ![string match "*FILLER*" $name]} {
    select -type Inst -name $name -highlight 0
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {12 * $units}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $units}] \
  [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $units}] \
  [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $units}] \
  [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $units}]]
puts "eco cells lie in $area"

foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
  gui::set_display_controls $control visible false
}
save_image -area $area -resolution 0.02 $::env(IMAGE_FILE)
