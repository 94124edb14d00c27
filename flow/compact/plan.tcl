# Plan values of the compact derivative, read over flow/plan.tcl. The
# specification (Floorplan, Compact derivative) derives each of them.

# outline: 3:2 at 64% starting utilization of the patched synthesis
# (13,529.6 um2 of cells and 4,425.3 um2 of macros), fixed once chosen
set plan(utilization) 0.64
set plan(core_frozen) {205.200 136.080}

# the middle edge SRAMs' pin edge and the strip north of them
set plan(edge_density_caps) {{u_edge_y1 u_edge_u 4.0 20.0 80}}
