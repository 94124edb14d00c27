# global-route congestion of a placed stage, from its DEF, as a table of
# gcell usage; save_image fails to write the heat map offscreen
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_RESULTS)/$::env(DEF_STAGE).def

source $platform/fastroute.tcl
global_route -allow_congestion

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(HEATMAP_FILE)
