# outline
set plan(utilization) 0.54
set plan(aspect) 1.5
# Core edges and macro corners sit on multiples of 2.16 um in y and 0.432 um in
# x, which are common multiples of the row, site and M4/M5 track pitches.
set plan(grid_x) 0.432
set plan(grid_y) 2.16
set plan(margin) 2.16
# Core width and height fixed at RTL freeze from the frozen synthesis, in um;
# empty computes them from the utilization above.
set plan(core_frozen) {223.344 149.040}

# macros
set plan(column) {u_pred u_src1 u_src0}
set plan(edge_pairs) {{u_edge_y0 u_edge_y1} {u_edge_u u_edge_v}}
set plan(rate) u_rate
set plan(masters) {
  u_pred fakeram_256x64
  u_src0 fakeram7_128x64
  u_src1 fakeram7_128x64
  u_edge_y0 fakeram7_128x64
  u_edge_y1 fakeram7_128x64
  u_edge_u fakeram7_128x64
  u_edge_v fakeram7_128x64
  u_rate fakeram7_64x256
}
# Abutted column macros leave M4 pin shapes closer than the spacing rule.
set plan(column_gap) 0.48
set plan(column_channel) 22.0
set plan(edge_channel) 15.5
set plan(rate_clearance) 20.0
# caps on cell density next to macros: first and last macro, strip west of
# the first one's pins, depth above their tops (um), density (%)
set plan(edge_density_caps) {}
set plan(row_halo_x) 0.54
set plan(row_halo_y) 0.54

# pins
set plan(ms_pins) {ms_src_valid ms_src_ready ms_src_data* ms_pred_valid ms_pred_ready ms_pred_data* ms_pred_header}
set plan(east_pins) {ec_valid ec_ready ec_data* ec_last fs_valid fs_ready fs_data* fs_last}
set plan(north_pins) {ahb_* irq clk hclk rst_n hresetn}
set plan(south_pins) {scan_en test_mode scan_in* scan_out*}
set plan(pin_layers) {left {M4 M6} right {M4} top {M5} bottom {M5}}

# layers and taps
set plan(signal_layers) {M2 M7}
set plan(supply_pin_layer) M9
set plan(tap_distance) 30.0
set plan(tap_pitch) 25.0

# scan
set plan(chains) 16
set plan(hclk_chains) {15}
set plan(asynchronous_inputs) {rst_n}
# register names of the synchronizer cell's stages, first to last
set plan(sync_stages) {stage1 stage2}

# clock tree
set plan(port_window_ps) 30.0

# A derivative's settings file names its own plan values, which stand over
# these ones (the compact derivative: flow/compact/plan.tcl).
if {[info exists ::env(MD_LANE_PLAN)] && $::env(MD_LANE_PLAN) ne ""} {
  source $::env(MD_LANE_PLAN)
}
