# Settings of the power-recovery derivative: release 1.2's outline, plan and
# settings for the design with its idle clocks gated. The flow scripts are
# release 1.0's; only the values below differ.
include $(PROJECT_ROOT)/flow/compact/config.mk

# plan values over flow/compact/plan.tcl
export MD_LANE_PLAN           = $(PROJECT_ROOT)/flow/lp/plan.tcl
