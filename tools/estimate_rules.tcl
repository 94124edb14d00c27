source $::env(PROJECT_ROOT)/flow/layer_rc.tcl

# The platform's layer values overstate wire delay against extraction, which
# left hold repaired on estimates 3 to 9 ps above sign-off. With the rules
# read, every estimate of the router foretells the extraction instead.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
