# mode
# The layout flow runs in mode flow: functional clocks, with scan_en and
# test_mode left free, so that its repairs also cover the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  error "md_lane.sdc: no mode, set SIGNOFF_MODE or SDC_MODE"
}
if {$mode ni {func shift flow}} {
  error "md_lane.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 1000
  set hclk_period 2000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_64x256}]

# test controls
if {$mode eq "func"} {
  # Functional operation holds scan and the reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift holds the chains selected and the reset synchronizer bypassed.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# board drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# motion search, entropy coder and frame store
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set ms_inputs [get_ports {ms_src_valid ms_src_data[*] ms_pred_valid ms_pred_data[*] ms_pred_header}]
set ms_outputs [get_ports {ms_src_ready ms_pred_ready}]
set_input_delay {*}$outside -max 650 $ms_inputs
set_input_delay {*}$outside -min 0 $ms_inputs
set_output_delay {*}$outside -max 650 $ms_outputs
set_output_delay {*}$outside -min 0 $ms_outputs

set east_inputs [get_ports {ec_ready fs_ready}]
set east_outputs [get_ports {ec_valid ec_data[*] ec_last fs_valid fs_data[*] fs_last}]
set_input_delay {*}$outside -max 450 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# AHB-Lite and interrupt
set fabric [at_mean_arrival hclk]

set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# hresetn is asserted at any time against hclk and reaches the register file
# only through its synchronizer, and the bus outputs through a flop of their
# own, so only its release, which the AHB system drives from an hclk edge, is
# timed.
set_false_path -fall_from [get_ports hresetn]

# scan
set hclk_chains {15}
if {$mode eq "shift"} {
  set scan_delay(clk) 2000
  set scan_delay(hclk) 2000
} else {
  # Outside shift the scan ports only need a bound; a quarter period leaves
  # room for the wire from the south edge to a chain's first flop.
  set scan_delay(clk) [expr {$clk_period / 4}]
  set scan_delay(hclk) [expr {$hclk_period / 4}]
}
for {set chain 0} {$chain < 16} {incr chain} {
  set chain_clock [expr {$chain in $hclk_chains ? "hclk" : "clk"}]
  set chain_offset [expr {$chain_clock eq "hclk" ? $fabric : $outside}]
  set_input_delay {*}$chain_offset -max $scan_delay($chain_clock) [get_ports scan_in[$chain]]
  set_input_delay {*}$chain_offset -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$chain_offset -max $scan_delay($chain_clock) [get_ports scan_out[$chain]]
  set_output_delay {*}$chain_offset -min 0 [get_ports scan_out[$chain]]
}

# The flow times the test controls against clk; paths from them into hclk
# flops then fall under the crossing bound below.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max [expr {$clk_period / 4}] [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# core reset
# rst_n gets an arrival so that the bound below times its paths.
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n is asynchronous and enters through the two-flop synchronizer, or
# through the test_mode bypass; it needs a bound of one clk period, no hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n changes at any time against clk, so a hold check means nothing there.
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# Requests and acknowledges cross through two-flop synchronizers, and the held
# configuration and rate-table row are sampled only after the synchronized
# request, so a bound of one clk period replaces the single-cycle check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Status bits, events and acknowledges back to the register file get one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The handshake holds each word stable around the capturing clk edge, so hold does not apply.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Likewise for the status bits and events captured on hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
