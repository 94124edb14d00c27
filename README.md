# Merrickite-MD

Merrickite-MD (`md_lane`) is the mode-decision lane of a camera SoC's real-time
VP8 encoder. For every macroblock it evaluates the ten intra 4x4 submodes with
sequential reconstruction, the four 16x16 luma modes with the Y2 path, the four
chroma modes and up to three inter candidates, keeps the lowest cost
D + lambda*R, and sends the winner's record and levels to the entropy coder and
its reconstruction to the frame store. It is hardened as one flat ASAP7 macro
at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![md_lane after routing (the release 1.6 layout): u_pred, u_src1 and u_src0 in the west column, u_rate at the north edge, the four edge SRAMs on the south edge](doc/images/md_lane_routed.png)

**Status: release 1.6, three of four configurations signed off.** Release
1.6 is commit 54eafed. A fresh clone ran `make signoff`: release 1.0's
design, the ECO (release 1.1) and the compact derivative (release 1.2) ended
in SIGNOFF PASS with the release bars. The power-recovery derivative (release
1.3) ended in SIGNOFF FAIL on its mutant draw alone, where sign-off cut two
equivalence proofs short (a `tool:` row in signoff/pending), and is not
signed off.

The tools, their versions and the step that each runs are in tools/README.rst.

## Release 1.6: HREADYOUT high during hresetn

In every configuration the register file now holds HREADYOUT high and HRESP
low while `hresetn` is low, as AHB-Lite asks of a slave in reset, and each
configuration was laid out again from the changed RTL (runs/bus_reset.rst).

- A flop of `fabric_reset_sync` (`bus_reset_q`) samples the `hresetn` pin at
  every `hclk` edge and drives one gate in front of `ahb_hreadyout` and one
  in front of `ahb_hresp`. From the first edge that sees `hresetn` low until
  the first edge after its release the bus shows HREADYOUT high and OKAY.
- The flop feeds no functional register, so the register file's state, its
  reset at the third edge, the whole-or-absent rate-table row and START copy,
  the first access after the release and the minimum reset lengths are as
  in release 1.4. The interface specification (Requests that meet) gives
  which held writes are still written.
- Sign-off's crossing check lists the flop with scheme `other` in each
  configuration.
- The testbench's reset_sweep run holds a configuration write, a rate-table
  write and a START in wait states when `hresetn` falls, and the bench's
  reset monitor requires HREADYOUT high and HRESP low from the second edge
  that sees `hresetn` low in every run. Both failed on release 1.5's RTL.

### Configurations

| configuration | sign-off | RTL | layout |
|---|---|---|---|
| release 1.0's design | signoff/md_lane.toml | rtl/ | the full flow (`make layout`) on the frozen outline, 227.664 x 153.360 um |
| the ECO (release 1.1) | signoff/md_lane_eco1.toml | rtl/ with eco/rtl.patch: sub-word and misaligned transfers get the ERROR response, ID reads 0x4D440101 | a scripted ECO on the final database of release 1.0's design (`make eco`) |
| the compact derivative (release 1.2) | signoff/md_lane_compact.toml | as the ECO | the full flow from the patched synthesis on a 209.520 x 140.400 um die (`make compact-layout`) |
| the power-recovery derivative (release 1.3) | signoff/md_lane_lp.toml | as the ECO, with lp/rtl.patch: 41 clock gates on the SRAM macros and idle pipeline registers | the full flow from the power-patched synthesis on the compact derivative's die and plan (`make lp-layout`) |

The ECO layout carries release 1.0's synthesis outside the ECO's cones, so
sign-off compares it with build/eco/reference (`make eco-reference`, part of
`make eco`): the ECO script's patch applied to release 1.0's synthesized
netlist.

### Resets of the register file

`fabric_reset_sync` sits between the `hresetn` pin and the register file. A
two-flop synchronizer takes the assertion, and a kept OA21 cell, which the
synchronizer holds low, passes the release at once, so a transfer in the
first `hclk` cycle after `hresetn` rises is still served. No register,
clock-gate enable or crossing of the register file reads the pin. `hresetn`
is held low for at least 10 `hclk` cycles and high for at least two between
assertions. The constraints time only the release of `hresetn`, design.json
declares it asynchronous, and `make reset-proofs` proves that the register
file's reset rises only with an `hclk` edge and that the START outcome
changes only as its acknowledge rises (doc/design_review.rst, F1 to F6).

### Targets and results

Figures from the run "release 1.6" (runs/release_1_6.rst): each layout
signed off by `signoff run --release` at SS, TT and FF with extracted
parasitics and 5% OCV against its locked limits, and the project's own
checks on the same layout. Paths through the SRAM macros rest on their
typical views and are estimates.

| target | limit | release 1.0's design | ECO | compact | power recovery |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C: setup at SS, hold at FF, func and shift | 1.0 GHz | +26.2 ps, +7.2 ps | +26.3 ps, +7.2 ps | +29.0 ps, +8.3 ps | +20.0 ps, +7.7 ps |
| cycles a macroblock (bench workload) | at most 1,900 | 1,218 | 1,218 | 1,218 | 1,218 |
| intra 4x4 reconstruction loop | at most 32 cycles | 26 | 26 | 26 | 26 |
| standard cells, synthesized and placed | about 50,000 planned, 100,000 ceiling on synthesized cells | 81,108, 100,702 | 81,185 (the netlist that the layout carries), 100,784 | 80,917, 99,205 | 80,131, 99,804 |
| die area | 34,915 um2 (frozen) for 1.0 and the ECO, at most 29,700 um2 for the derivatives | 34,914.6 um2 | 34,914.6 um2 | 29,416.6 um2 | 29,416.6 um2 |
| standard-cell area | at most 16,951 um2 for the derivatives | 17,071.6 um2 | 17,079.0 um2 | 16,713.9 um2 | 16,738.3 um2 |
| SLVT share | at most 32% of cells | 6.0% | 6.0% | 6.9% | 7.5% |
| static IR drop | 3% per rail | 1.98% | 1.98% | 1.99% | 0.87% |
| power at the bench workload, TT | at most 45 mW for power recovery, reported for the others | 66.76 mW | 66.76 mW | 67.07 mW | 40.61 mW |
| port registers around the mean arrival (sign-off) | 30 ps | 10.6 ps | 10.6 ps | 11.9 ps | 11.2 ps |
| global route overflow before detailed routing | none | 1 gcell edge | the ECO's own route | 91 gcell edges | 2 gcell edges |
| routing, DRC and LVS | clean | clean | clean | clean | clean |
| clock-domain crossings, hresetn asynchronous | every one listed | 12 of 12 items | 12 of 12 | 12 of 12 | 12 of 12 |
| equivalence of the routed netlist to its RTL | proved | proved (scan_en held at 0) | proved equal to the netlist that it carries; the patched sources against that netlist undecided at 1800 s | proved | proved |
| scan shift | every chain | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| control outputs after reset | none unknown | none, netlist and RTL | none | none | none |
| reset proofs | proved | both | both (the ECO's patch leaves those modules) | both | both, on the power-patched copy |
| bench, coverage | every run, 90% lines and branches | 12 of 12, 99.7% and 98.9% | 12 of 12, 99.7% and 98.9% | 12 of 12, 99.7% and 98.9% | 12 of 12, 99.7% and 98.9% |
| mutants | 85% main draw, 70% control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 24 of 30 (a `tool:` row), 18 of 20 |
| ECO: cells added, removed, resized, moved; nets rerouted | at most 130, 26, 0, 0; 400 (the ECO's plan) | | 107, 25, 0, 0; 271 | | |
| gated groups, each with a proof | every group | | | | 33 of 41, 8 undecided |
| verdict | SIGNOFF PASS with the release bars | PASS, 29 checks | PASS, 30 checks | PASS, 29 checks | FAIL on mutants alone, 28 passed |

### What stays open

- signoff/pending holds five rows: the project's own proof of the patched
  sources against the netlist that the ECO layout carries, undecided; the
  power-recovery derivative's mutant draw (a `tool:` row), its strict X
  simulation that also forces the read registers and the eight of its gated
  groups whose proofs stay undecided; and the global route, which ends with
  gcell edges over their adjusted capacity in three of the layouts (1 edge
  in release 1.0's layout, 91 in the compact derivative's and 2 in the
  power-recovery derivative's, all with free tracks; detailed routing is
  clean). The power-recovery derivative is not signed off.
- The ECO's proof: the ECO layout is proved equal to the netlist that it
  carries, by sign-off and by `make eco-equivalence`, and sign-off's rtl
  check of the layout against the patched sources passed, with 1,523 of
  76,440
  compare points resting on 20,000 random cycles rather than a proof.
  The equivalence checker finds no relation between the patched sources and
  that netlist within 1800 s (runs/release_1_6.rst).
- The mutant row: sign-off's proof that a mutant changes no output ran under
  a 20 s CPU limit at patience 3 and 10 alike, where its help gives about a
  minute, and the gate enables of u_fwd_xform's column stage and of u_rate's
  read register stuck at 1 stay undecided survivors (runs/power.rst). No own
  check proves them equal at md_lane's ports.
- Sign-off takes ten registers of the fabric reset's crossing on their
  reason (`other/hresetn` and `other/hresetn#2`): the second stage of its
  synchronizer, the copy that crosses to `clk`, the clears of the four
  synchronizers from `clk` and the bus outputs' reset flop. `make
  reset-proofs` stands in for the first nine; no own check proves that the
  bus outputs' flop reaches only the gates of `ahb_hreadyout` and
  `ahb_hresp`, which the RTL shows.
- The testbench's cases with `hresetn` between edges all ended with the row
  written or the frame run at this clock phase; the row absent and no frame
  outcomes of those cases were not reached. The window in which `rst_n` may
  or may not leave FRAME_DONE set is not in the testbench.
- Three surviving mutants are unproved in every configuration
  (inv_xform.v:206, cfg_shadow.v:304, sram_256x64.v:39); `make
  mutant-proofs-open` fails on the first two and the third has no proof
  (runs/mutant_proofs.rst).
- Port slack of mode shift under the hand-off SDC is not compared, since a
  plain timer loses the clock behind every clock gate while scan_en is high.
- `ahb_htrans[0]` (and in release 1.0's design also `ahb_haddr[1:0]` and
  `ahb_hsize[2:0]`) has only its pin shape in the GDS, no metal of its own.
- The SRAM macros have typical timing views only, and their power is what
  their Liberty states.
- The cell count is over the plan's 50,000.

## Earlier releases

Each release is described in its run record, with its figures, what it
changed and what stayed open at the time.

| release | commit | what it added | run record | verdict of its release run |
|---|---|---|---|---|
| 1.0 | bafdcda | the design, frozen at commit 64eee32 and changed at 0f37fc8 for a scan fault | runs/release_1_0.rst | SIGNOFF PASS |
| 1.1 | 0ab5d75 | the ECO: sub-word and misaligned transfers refused (runs/eco1.rst) | runs/release_1_1.rst | SIGNOFF PASS for both |
| 1.2 | 4b545fa | the compact derivative, 15.7% less die (runs/compact.rst) | runs/release_1_2.rst | SIGNOFF PASS for all three |
| 1.3 | 6fd8622 | the power-recovery derivative, 40.67 mW against 66.70 mW (runs/power.rst) | runs/release_1_3.rst | SIGNOFF PASS for three, SIGNOFF FAIL for the derivative on its mutant draw |
| 1.4 | 2a53481 | the register file's fabric reset and START outcome mended in every configuration, each laid out again (runs/fabric_reset.rst) | runs/release_1_4.rst | SIGNOFF PASS for release 1.0's design and the compact derivative, SIGNOFF FAIL for the ECO on its equivalence check and for the power-recovery derivative on its mutant draw |
| 1.5 | 34218b3 | the ECO signed off against the netlist that its layout carries (`make eco-reference`) | runs/release_1_5.rst | SIGNOFF PASS for three, SIGNOFF FAIL for the power-recovery derivative on its mutant draw |

## Hand-off views

`make handoff` builds them from the final layout into build/handoff, and
`make signoff` runs it after the sign-off run, whose timing folder it needs
(build/handoff_eco1, build/handoff_compact and build/handoff_lp for the other
configurations). None is committed; doc/integration.rst describes each.

| view | file | read back by `make handoff` |
|---|---|---|
| GDS | md_lane.gds | top cell and outline, a label in every pin, metal under every connected pin, the three SRAM black boxes |
| LEF | md_lane.lef | size and every pin's edge and layer |
| Liberty, SS and FF | md_lane_slow.lib, md_lane_fast.lib | each written in a session of its own corner; pins against the LEF, arcs of ten ports, FF faster than SS |
| netlist | md_lane.v | with the SPEF and each SDC in a plain timer |
| SPEF | md_lane.spef | extracted with the kit's rules, as sign-off extracts |
| SDC, modes func and shift | md_lane.func.sdc, md_lane.shift.sdc | no warning, every port constrained, func port slack within 1 ps of sign-off's at SS and FF once the distance between the two reference pins is allowed for |

To build them on a layout of one's own: `make layout`, then
`signoff run signoff/md_lane.toml`, then `make handoff`.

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
| `make bench` | runs the twelve testbench runs in the simulator (release 1.0's design; the patched bench is build/eco/src/tb/run_bench.sh) |
| `make synth floorplan place cts route final` | the layout flow, each stage from the saved database of the one before |
| `make layout` | every stage from synthesis to GDS, in order |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode of the final layout in build/handoff, read back and checked |
| `make scan-shift`, `make reset-four-state`, `make clock-report` | the project's own checks on the final layout, each with a `-fault` twin that must fail |
| `make equivalence-final` | proves the routed netlist equal to the RTL, scan_en held at 0 |
| `make slack-correlation` | sign-off's worst hold and setup endpoints under the flow's estimates (CORRELATION_TIMING names the sign-off run) |
| `make picture` | the routed picture in doc/images from the final layout (the compact one with FLOW_VARIANT, FLOW_CONFIG and FLOW_PLAN of the compact derivative and PICTURE=doc/images/md_lane_compact.png) |
| `make eco` | applies eco/*.patch to a copy in build/eco/src, synthesizes it, runs the ECO on the final layout as FLOW_VARIANT eco1 and writes the netlist that the ECO layout carries to build/eco/reference |
| `make eco-equivalence` | proves the ECO layout equal to build/eco/reference (with FLOW_VARIANT=eco1); `make eco-equivalence-fault` must fail on a copy with one pin tied, and `make eco-equivalence-sources` compares the patched sources with build/eco/reference |
| `make eco-picture` | the ECO picture in doc/images, with the ECO's cells highlighted |
| `make compact-layout` | the compact derivative from the patched synthesis to GDS, as FLOW_VARIANT compact |
| `make congestion-picture` | the global-route congestion map of CHECK_STAGE as a picture in doc/images |
| `make lp-layout` | the power-recovery derivative from the power-patched synthesis to GDS, as FLOW_VARIANT lp |
| `make reset-proofs` | the proofs that the register file's reset rises only with an hclk edge and that the START outcome changes only as its acknowledge rises; `make reset-proofs-fault` must fail each on a faulty copy |
| `make lp-bench`, `make gated-x-sim`, `make gated-proofs` | the bench, the closed-group X simulation and the gated-group proofs on the power-patched RTL, each with a `-fault` twin; `make gated-x-sim-all` forces the read registers too |
| `make signoff` | rebuilds release 1.0 and then its ECO (release 1.1), and beside them the compact derivative and the power-recovery derivative, and for each runs the project's own checks, the full sign-off with the release bars (nothing may be open) and the hand-off views; `signoff-base`, `signoff-compact`, `signoff-lp` and `signoff-eco` run one each |
