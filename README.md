# Merrickite-MD

Merrickite-MD (`md_lane`) is the mode-decision lane of a camera SoC's real-time
VP8 encoder. For every macroblock it evaluates the ten intra 4x4 submodes with
sequential reconstruction, the four 16x16 luma modes with the Y2 path, the four
chroma modes and up to three inter candidates, keeps the lowest cost
D + lambda*R, and sends the winner's record and levels to the entropy coder and
its reconstruction to the frame store. It is hardened as one flat ASAP7 macro
at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![md_lane after routing (the release 1.4 layout, which release 1.5 keeps): u_pred, u_src1 and u_src0 in the west column, u_rate at the north edge, the four edge SRAMs on the south edge](doc/images/md_lane_routed.png)

**Status: release 1.5, three of four configurations signed off.** Release
1.5 is commit 34218b3. A fresh clone ran `make signoff`: release 1.0's design,
the ECO (release 1.1) and the compact derivative (release 1.2) ended in
SIGNOFF PASS with the release bars; the ECO's sign-off ran again after one
stale open row was removed. The power-recovery derivative (release 1.3)
ended in SIGNOFF FAIL on its mutant draw alone, where sign-off cut two
equivalence proofs short (a `tool:` row in signoff/pending), and is not
signed off.

The tools, their versions and the step that each runs are in tools/README.rst.

## Release 1.5: the ECO signed off against the netlist that it carries

The ECO layout is release 1.0's final database with the ECO's cones, so
outside them it carries release 1.0's synthesis. Since release 1.4 changed
release 1.0's RTL, the patched sources' own synthesis (81,361 cells against
81,112) has another structure outside the ECO as well, and sign-off's
equivalence check, given it, left 258 registers of the forward transform
undecided. `make
eco-reference` now applies the same patch to release 1.0's synthesized
netlist, and sign-off compares the ECO layout with that netlist, which the
layout carries. The design, the layouts and every final netlist are those of
release 1.4, byte for byte.

| item | value |
|---|---|
| release commit | 34218b3 (`make signoff` ran at a2d1488, and the one change between them removes the ECO's stale open row; later commits add the run record, the README and a log excerpt) |
| run | "release 1.5" in runs/ (runs/release_1_5.rst): `make signoff` in a fresh clone of a2d1488, 2026-12-26, 17:02:55 to 18:38:44 UTC, then `make signoff-eco` in the same clone at 34218b3, 18:57:55 to 19:29:36 UTC |
| verdict | SIGNOFF PASS with `--release` for signoff/md_lane.toml, signoff/md_lane_eco1.toml and signoff/md_lane_compact.toml; SIGNOFF FAIL for signoff/md_lane_lp.toml (28 passed, mutants failed) |

### Configurations

| configuration | sign-off | RTL | layout |
|---|---|---|---|
| release 1.0's design | signoff/md_lane.toml | rtl/ | the full flow (`make layout`) on the frozen outline, 227.664 x 153.360 um |
| the ECO (release 1.1) | signoff/md_lane_eco1.toml | rtl/ with eco/rtl.patch: sub-word and misaligned transfers get the ERROR response, ID reads 0x4D440101 | a scripted ECO on the final database of release 1.0's design (`make eco`) |
| the compact derivative (release 1.2) | signoff/md_lane_compact.toml | as the ECO | the full flow from the patched synthesis on a 209.520 x 140.400 um die (`make compact-layout`) |
| the power-recovery derivative (release 1.3) | signoff/md_lane_lp.toml | as the ECO, with lp/rtl.patch: 41 clock gates on the SRAM macros and idle pipeline registers | the full flow from the power-patched synthesis on the compact derivative's die and plan (`make lp-layout`) |

### What changed from release 1.4

- `make eco-reference` (part of `make eco`) writes build/eco/reference: the
  ECO script's patch made on release 1.0's synthesized netlist instead of its
  routed one. It finds the same six changed registers, rebuilds their cones
  with 108 cells, sweeps 25 and proves the patched cones equal to the patched
  synthesis's; the netlist has 81,195 cells. signoff/md_lane_eco1.toml names
  it as the synthesized netlist.
- The project's own proof of the ECO layout now goes through that netlist:
  `make eco-equivalence` proves the layout equal to it, and its fault twin,
  with one rebuilt register's data pin tied to 0, must fail. `make
  eco-equivalence-sources` compares the patched sources with it and ends
  undecided (signoff/pending).

### The register file's reset and START outcome (release 1.4)

Release 1.4 mended two faults of the register file in every configuration
(doc/design_review.rst, F1 and F2; runs/fabric_reset.rst). `hresetn` reached
the register file's registers, clock-gate enables and the copy that crosses
to `clk` straight from the pin, so an assertion just before an `hclk` edge
could tear a rate-table row or a START copy. The core's START outcome was
cleared by a core reset while `hclk` still read it behind the acknowledge's
synchronizer. Each configuration was laid out again from the changed RTL.

- `fabric_reset_sync` sits between the `hresetn` pin and the register file.
  A two-flop synchronizer takes the assertion, and a kept OA21 cell, which
  the synchronizer holds low, passes the release at once, so a transfer in
  the first `hclk` cycle after `hresetn` rises is still served. No register,
  clock-gate enable or crossing reads the pin.
- The register file takes its reset values at the third rising `hclk` edge
  that sees `hresetn` low. `hresetn` is held low for at least 10 `hclk`
  cycles (8 before) and high for at least two between assertions.
- `cfg_shadow` writes the START outcome only as the START acknowledge rises
  and keeps it through a core reset, so a core reset never sets START_ERR.
- The constraints time only the release of `hresetn`, design.json declares it
  asynchronous, and sign-off's crossing check traces it in every
  configuration. `make reset-proofs` proves that the register file's reset
  rises only with an `hclk` edge and that the START outcome changes only as
  its acknowledge rises; both run in CI with their fault twins.
- The testbench holds the new reset timing and asserts `hresetn` between
  `hclk` edges during START and word-7 transfers.
- The interface specification corrects two statements (the fourth candidate
  of a frame's last macroblock, the ROW_PENDING wait of about eight `hclk`
  cycles) and fills ten gaps in the register file and the prediction stream.
- The ECO sweeps 26 gates of the old cones out of the new release 1.0
  layout, where it swept 22; its other targets are unchanged.

### Targets and results

Figures from the run "release 1.5" (the ECO's from its second sign-off run
there): each layout signed off by `signoff run
--release` at SS, TT and FF with extracted parasitics and 5% OCV against its
locked limits, and the project's own checks on the same layout. Paths
through the SRAM macros rest on their typical views and are estimates.

| target | limit | release 1.0's design | ECO | compact | power recovery |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C: setup at SS, hold at FF, func and shift | 1.0 GHz | +22.7 ps, +7.8 ps | +22.7 ps, +7.8 ps | +25.6 ps, +7.0 ps | +24.4 ps, +7.9 ps |
| cycles a macroblock (bench workload) | at most 1,900 | 1,218 | 1,218 | 1,218 | 1,218 |
| intra 4x4 reconstruction loop | at most 32 cycles | 26 | 26 | 26 | 26 |
| standard cells, synthesized and placed | about 50,000 planned, 100,000 ceiling on synthesized cells | 81,112, 99,719 | 81,195 (the netlist that the layout carries), 99,806 | 81,361, 99,145 | 80,136, 100,069 |
| die area | 34,915 um2 (frozen) for 1.0 and the ECO, at most 29,700 um2 for the derivatives | 34,914.6 um2 | 34,914.6 um2 | 29,416.6 um2 | 29,416.6 um2 |
| standard-cell area | at most 16,951 um2 for the derivatives | 16,952.6 um2 | 16,960.6 um2 | 16,677.0 um2 | 16,730.1 um2 |
| SLVT share | at most 32% of cells | 6.2% | 6.2% | 7.2% | 7.4% |
| static IR drop | 3% per rail | 1.98% | 1.98% | 1.99% | 0.87% |
| power at the bench workload, TT | at most 45 mW for power recovery, reported for the others | 66.68 mW | 66.68 mW | 66.69 mW | 40.61 mW |
| port registers around the mean arrival (sign-off) | 30 ps | 7.4 ps | 7.6 ps | 15.3 ps | 9.7 ps |
| global route overflow before detailed routing | none | 6 gcell edges | the ECO's own route | 9 gcell edges | 1 gcell edge |
| routing, DRC and LVS | clean | clean | clean | clean | clean |
| clock-domain crossings, hresetn asynchronous | every one listed | 11 of 11 items | 11 of 11 | 11 of 11 | 11 of 11 |
| equivalence of the routed netlist to its RTL | proved | proved (scan_en held at 0) | proved equal to the netlist that it carries; the patched sources against that netlist undecided at 1800 s | proved | proved |
| scan shift | every chain | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| control outputs after reset | none unknown | none, netlist and RTL | none | none | none |
| reset proofs | proved | both | both (the ECO's patch leaves those modules) | both | both, on the power-patched copy |
| bench, coverage | every run, 90% lines and branches | 12 of 12, 99.7% and 98.9% | 12 of 12, 99.7% and 98.9% | 12 of 12, 99.7% and 98.9% | 12 of 12, 99.7% and 98.9% |
| mutants | 85% main draw, 70% control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 24 of 30 (a `tool:` row), 18 of 20 |
| ECO: cells added, removed, resized, moved; nets rerouted | at most 130, 26, 0, 0; 400 (the ECO's plan) | | 113, 26, 0, 0; 247 | | |
| gated groups, each with a proof | every group | | | | 33 of 41, 8 undecided |
| verdict | SIGNOFF PASS with the release bars | PASS, 29 checks | PASS, 30 checks | PASS, 29 checks | FAIL on mutants alone, 28 passed |

### What stays open

- signoff/pending holds five rows: the project's own proof of the patched
  sources against the netlist that the ECO layout carries, undecided; the
  power-recovery derivative's mutant draw (a `tool:` row), its strict X
  simulation that also forces the read registers and the eight of its gated
  groups whose proofs stay undecided; and the global route, which ends with
  gcell edges over their adjusted capacity in three of the layouts (6, 9
  and 1 edges, one track each, all with free tracks; detailed routing is
  clean). The power-recovery derivative is not signed off.
- The ECO's proof: the ECO layout is proved equal to the netlist that it
  carries, by sign-off and by `make eco-equivalence`, and sign-off's rtl
  check of the layout against the patched sources passed, with 1,514 of
  76,437 compare points resting on 20,000 random cycles rather than a proof.
  The equivalence checker finds no relation between the patched sources and
  that netlist within 1800 s, with or without release 1.0's synthesis as
  hints (runs/release_1_5.rst).
- The mutant row: sign-off's proof that a mutant changes no output ran under
  a 20 s CPU limit at patience 3 and 10 alike, where its help gives about a
  minute, and the gate enables of u_fwd_xform's column stage and of u_rate's
  read register stuck at 1 stay undecided survivors (runs/power.rst). No own
  check proves them equal at md_lane's ports.
- Sign-off takes nine registers of the fabric reset's crossing on their
  reason (`other/hresetn`): the second stage of its synchronizer, the copy
  that crosses to `clk` and the clears of the four synchronizers from `clk`.
  `make reset-proofs` stands in for them.
- After `hresetn` falls the register file serves the bus for up to three
  `hclk` edges, so `ahb_hreadyout` can stay low into the reset, where
  AHB-Lite asks a slave to hold it high (doc/integration.rst).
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
