# Plan values of the power-recovery derivative: release 1.2's, read over
# flow/plan.tcl, with the density cap of global placement widened.
source [file join [file dirname [info script]] .. compact plan.tcl]

# The first gated layout's global route left single tracks over at the cap's
# north edge and at u_edge_u's pin edge, where each wrapper's three gates now
# stand, so the cap reaches across u_edge_v's channel and 4 um further north.
set plan(edge_density_caps) {{u_edge_y1 u_edge_v 4.0 24.0 80}}
