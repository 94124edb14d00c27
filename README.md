# Merrickite-MD

Merrickite-MD (`md_lane`) is the mode-decision lane of a camera SoC's real-time
VP8 encoder. For every macroblock it evaluates the ten intra 4x4 submodes with
sequential reconstruction, the four 16x16 luma modes with the Y2 path, the four
chroma modes and up to three inter candidates, keeps the lowest cost
D + lambda*R, and sends the winner's record and levels to the entropy coder and
its reconstruction to the frame store. It is hardened as one flat ASAP7 macro
at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![md_lane after routing: u_pred, u_src1 and u_src0 in the west column, u_rate at the north edge, the four edge SRAMs on the south edge](doc/images/md_lane_routed.png)

**Status: not signed off.** The RTL, testbench and layout are complete at
full size, the routed layout reached GDS, and the first full sign-off run
passed 23 checks and left six open; the routing markers have since been
mended in the floorplan (signoff/pending lists the rest). The RTL is frozen at
commit 64eee32, and the die outline of 227.664 x 153.360 um (34,914.6 um2) is
fixed from its synthesis (doc/spec.rst, section Floorplan).

## Targets and results

Figures from the run "first full pass" in runs/: the RTL of commit 6fc5d7d,
synthesized, placed and routed by `make layout`, then judged by the full
`signoff run` at SS, TT and FF with extracted parasitics and 5% OCV.

| target | limit | measured | status |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup +25.8 ps at SS, hold +7.6 ps at FF, func and shift | met |
| cycles a macroblock (bench workload) | at most 1,900 | 1,218 | met |
| intra 4x4 reconstruction loop | at most 32 cycles | 26 | met |
| standard cells | about 50,000 planned, 100,000 ceiling | 81,630 synthesized, 101,879 placed with scan, tree and repair | over plan |
| starting utilization, 3:2 outline | 54% | 53.9%, die 227.7 x 153.4 um | met |
| SLVT share | at most 32% of cells | 6.2% | met |
| static IR drop | 3% per rail | 1.98% | met |
| port registers around the mean arrival | 30 ps | 12.0 ps | met |
| routing | M1 to M7, no marker | 2 M4 markers in the first pass; none after the 0.48 um column gap (sign-off routing check, 7 of 7) | met |
| DRC and LVS | clean | clean | met |
| bench, coverage | every run, 90% lines and branches | 12 of 12 runs, 99.7% and 98.7% | met |
| mutants | 26 of 30, 14 of 20 | 24 of 30 in the main draw after the slice fix (see signoff/pending) | open |
| clock-domain crossings | every one listed | one reset item open | open |

Every open item is in signoff/pending with its figure and cause.

## Documents

| document | content |
|---|---|
| doc/spec.rst | the specification: arithmetic, prediction, rate, cost and decision, schedule and cycle count, memories, resets, floorplan |
| doc/interface.rst | ports, beat formats, register map, outcomes where requests meet |
| doc/design_review.rst | the review table and the run that covers each finding |
| doc/integration.rst | hand-off views, clocks, resets, power and software notes |
| runs/ | the run table and a record of each run that decided something |
| tools/README.rst | the tools, their versions and which one runs each step |

## Building

The project needs the installed `signoff` command (the project's sign-off),
the synthesizer, router, simulator and equivalence checker named in
tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator 5 and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks; this is the project's test command |
| `make cases` | rewrites tests/cases from the reference model |
| `make bench` | runs the twelve testbench runs in the simulator |
| `make synth floorplan place cts route final` | the layout flow, each stage from the saved database of the one before |
| `make layout` | every stage from synthesis to GDS, in order |
| `make signoff` | rebuilds everything to GDS and runs the project's own checks and the full sign-off |
