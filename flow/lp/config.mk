# Settings of the power-recovery derivative: release 1.2's settings, outline
# and plan values as they are, for the design with its idle clocks gated.
include $(PROJECT_ROOT)/flow/compact/config.mk
