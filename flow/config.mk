export PLATFORM               = asap7
export DESIGN_NAME            = md_lane
export DESIGN_NICKNAME        = md_lane

# inputs
export SYNTH_NETLIST_FILES    = $(MD_LANE_NETLIST)
export VERILOG_FILES          = $(MD_LANE_NETLIST)
export SDC_FILE               = $(PROJECT_ROOT)/constraints/md_lane.sdc
export MD_LANE_SDC            = $(PROJECT_ROOT)/constraints/md_lane.sdc
export SDC_MODE               = flow

# libraries: LVT cells, SLVT where timing needs them
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MD_LANE_SRAM_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LIBS        = $(MD_LANE_SRAM_LIBS)
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(MD_LANE_SRAM_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(MD_LANE_SRAM_LIBS)
export LAYER_PARASITICS_FILE  = $(PROJECT_ROOT)/flow/layer_rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL      = $(PROJECT_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL     = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO       = 1 1
export TAPCELL_TCL            = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL                = $(PROJECT_ROOT)/flow/pdn.tcl
export REMOVE_ABC_BUFFERS     = 0

# placement
export PRE_IO_PLACEMENT_TCL   = $(PROJECT_ROOT)/flow/pins.tcl
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# routing and reports
export SKIP_INCREMENTAL_REPAIR = 0

# the SRAM macros have no layout: they stay black boxes in the GDS
export GDS_ALLOW_EMPTY        = fakeram.*
