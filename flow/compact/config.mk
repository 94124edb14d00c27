# Settings of the compact derivative: release 1.1's design on a smaller
# outline. The flow scripts are release 1.0's; only the values below differ.
include $(PROJECT_ROOT)/flow/config.mk

# plan values over flow/plan.tcl, read by every flow script and check
export MD_LANE_PLAN           = $(PROJECT_ROOT)/flow/compact/plan.tcl

# placement
export PLACE_DENSITY          = 0.72
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/density_caps.tcl

# Hold repair gets the delay cells (HB1xp67 to HB4xp67), which the platform's
# *xp* pattern bars. At FF, HB4xp67 gives about 280 ps of delay per um2 of
# area against 150 for BUFx2, and hold buffers are the largest area that the
# flow adds after scan. Every other fractional-drive cell stays barred.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* AOI31xp67_* INVxp67_* NAND2xp67_* NOR2xp67_* OAI31xp67_* SDF* ICG* DFFHQx4_* DFFASRHQN*
