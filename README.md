# Merrickite-MD

Merrickite-MD (`md_lane`) is the mode-decision lane of a camera SoC's real-time
VP8 encoder. For every macroblock it evaluates the ten intra 4x4 submodes with
sequential reconstruction, the four 16x16 luma modes with the Y2 path, the four
chroma modes and up to three inter candidates, keeps the lowest cost
D + lambda*R, and sends the winner's record and levels to the entropy coder and
its reconstruction to the frame store. It is hardened as one flat ASAP7 macro
at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![md_lane after routing (frozen pass): u_pred, u_src1 and u_src0 in the west column, u_rate at the north edge, the four edge SRAMs on the south edge](doc/images/md_lane_routed.png)

**Status: signed off.** The full sign-off run on the routed layout of the
frozen RTL ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable), and so did `make signoff` from a
clean checkout. The RTL is frozen at commit 64eee32, with one change since
(0f37fc8), which a failing scan shift simulation asked for. The die outline of
227.664 x 153.360 um (34,914.6 um2) is fixed from the frozen synthesis
(doc/spec.rst, section Floorplan). The project's own checks pass on the same
layout: scan shift through all 16 chains, the four-state reset simulation, the
clock-tree report, the floorplan and scan targets, the SLVT share, the routed
netlist's equivalence and the hand-off views. Five mutants survive; reading
the RTL around each found no effect at the ports, which rests on that reading
(runs/frozen_pass.rst). Synthesis gives 81,358 cells, over the plan's 50,000
and under the 100,000 ceiling.

## Targets and results

Figures from the run "frozen pass" in runs/: the RTL of commit 0f37fc8,
synthesized, placed and routed by `make layout`, then judged by the full
`signoff run` at SS, TT and FF with extracted parasitics and 5% OCV, which
ended in SIGNOFF PASS. The SRAM macros have typical timing views only, so the
figures of paths through them are estimates.

| target | limit | measured | status |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup +39.2 ps at SS, hold +4.7 ps at FF, func and shift | met |
| cycles a macroblock (bench workload) | at most 1,900 | 1,218 | met |
| intra 4x4 reconstruction loop | at most 32 cycles | 26 | met |
| standard cells | about 50,000 planned, 100,000 ceiling | 81,358 synthesized, 101,476 placed with scan, tree and repair | over plan |
| die outline, 3:2 at 54% starting utilization | 34,915 um2 (frozen) | 227.664 x 153.360 um, 34,914.6 um2 | met |
| SLVT share | at most 32% of cells | 7.2% | met |
| static IR drop | 3% per rail | 1.98% | met |
| port registers around the mean arrival | 30 ps | 11.4 ps (sign-off), 12.4 ps at SS (own report) | met |
| routing | M1 to M7, no marker | 0 markers, sign-off routing 6 of 6 | met |
| DRC and LVS | clean | clean | met |
| clock-domain crossings | every one listed | 8 of 8 | met |
| equivalence of the routed netlist | proved | proved (scan_en held at 0) | met |
| scan shift | every chain | 16 of 16 chains, every checked bit | met |
| control outputs after reset | none unknown | 9 of 9 known, netlist and RTL | met |
| bench, coverage | every run, 90% lines and branches | 12 of 12 runs, 99.7% and 98.9% | met |
| mutants | 85% main draw, 70% control | 27 of 30 and 18 of 20 | met |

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
platform, Verilator 5, Python 3 and ImageMagick's convert (pictures only).

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks; this is the project's test command |
| `make cases` | rewrites tests/cases from the reference model |
| `make bench` | runs the twelve testbench runs in the simulator |
| `make synth floorplan place cts route final` | the layout flow, each stage from the saved database of the one before |
| `make layout` | every stage from synthesis to GDS, in order |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist and SPEF of the final layout in build/handoff |
| `make scan-shift`, `make reset-four-state`, `make clock-report` | the project's own checks on the final layout, each with a `-fault` twin that must fail |
| `make picture` | the routed picture in doc/images from the final layout |
| `make signoff` | rebuilds everything to GDS, builds the hand-off views and runs the project's own checks and the full sign-off |
