# Merrickite-MD

Merrickite-MD (`md_lane`) is the mode-decision lane of a camera SoC's real-time
VP8 encoder. For every macroblock it evaluates the ten intra 4x4 submodes with
sequential reconstruction, the four 16x16 luma modes with the Y2 path, the four
chroma modes and up to three inter candidates, keeps the lowest cost
D + lambda*R, and sends the winner's record and levels to the entropy coder and
its reconstruction to the frame store. It is hardened as one flat ASAP7 macro
at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![md_lane after routing (closure pass): u_pred, u_src1 and u_src0 in the west column, u_rate at the north edge, the four edge SRAMs on the south edge](doc/images/md_lane_routed.png)

**Status: release 1.2, signed off; release 1.3 made, with its power-recovery
derivative not signed off.** Release 1.2 is commit 4b545fa. A
fresh clone of it with an empty build folder ran `make signoff` in
154 minutes and ended in SIGNOFF PASS with the release bars for all
three configurations: release 1.0 rebuilt as before, the functional ECO of
release 1.1 on release 1.0's final database, and the compact derivative
(record in runs/release_1_2.rst). Release 1.3 is commit 6fd8622: a fresh
clone of it ran `make signoff` in 186 minutes, rebuilt all four
configurations and ended in SIGNOFF PASS for releases 1.0, 1.1 and 1.2 and
in SIGNOFF FAIL for the power-recovery derivative, on its mutant draw alone
(runs/release_1_3.rst). The derivative draws 40.67 mW against 66.70 mW and
passes every other sign-off check, but is not signed off (see its section below). The compact derivative is release 1.1's
design laid out again on a die of 29,416.6 um2, 15.7% below the 34,914.6 um2
of releases 1.0 and 1.1, with the same RTL, function, clocks, ports and
limits. Release 1.1 differs from release 1.0 in the register file alone:
sub-word and misaligned AHB-Lite transfers get the ERROR response and change
nothing, and ID reads 0x4D440101. The RTL of release 1.0 is frozen at commit
64eee32, with one change since (0f37fc8), which a failing scan shift
simulation asked for; release 1.1 adds eco/rtl.patch to it. The outline of
releases 1.0 and 1.1 is fixed from the frozen synthesis and that of the
compact derivative from the patched synthesis (doc/spec.rst, section
Floorplan). The frozen RTL synthesizes to 81,358 cells (25,138 registers),
which is the design's size: over the plan's 50,000 and under the 100,000
ceiling. Five mutants survive sign-off's draw in every release: two of them
are proved equal to the RTL at md_lane's ports, and three stay open
(runs/mutant_proofs.rst).

## Release 1.3: the power-recovery derivative, not signed off

The power-recovery derivative is release 1.2's design and outline with the
SRAM macros' clocks and idle pipeline registers gated (doc/spec.rst, section
Power-recovery derivative; runs/power.rst). Release 1.3 rebuilds it beside
releases 1.0, 1.1 and 1.2. Its sign-off fails on the mutant draw alone (24 of
30 caught, 26 needed): two of the survivors stand because sign-off cut off
their equivalence proofs (a `tool:` row in signoff/pending), and the
testbench is locked.

| item | value |
|---|---|
| release commit | 6fd8622 (later commits change the gated-group proofs' time limits and the records only) |
| run | "release 1.3" in runs/ (runs/release_1_3.rst): `make signoff` in a fresh clone, 2026-12-25, 186 minutes (20:33:40 to 23:40:07 UTC), exit 2 |
| verdict | SIGNOFF PASS with `--release` for signoff/md_lane.toml, signoff/md_lane_eco1.toml and signoff/md_lane_compact.toml; SIGNOFF FAIL for signoff/md_lane_lp.toml, 28 checks passed, mutants failed |
| configuration | signoff/md_lane_lp.toml, with the locked md_lane_lp limits (release 1.2's, and power_mw at most 45) |
| RTL | release 1.1's patched sources with lp/rtl.patch: 41 clock gates, listed with their registers in lp/gated_groups.tsv |
| layout | the full flow from the power-patched synthesis with release 1.2's settings, outline and plan (flow/lp/config.mk), FLOW_VARIANT lp |
| sign-off with `--record` | run "power, final" in runs/ (runs/power.rst): 27 checks passed and mutants stopped by a full disk; run again alone, mutants 24 of 30, open in signoff/pending; the release run's sign-off gave the same figures |
| power saved | 26.03 mW a lane against release 1.2 (66.70 to 40.67 mW at the bench workload, TT), 52.1 mW for the two lanes of an SoC; the macros' share is an estimate of their Liberty model |

![the power-recovery layout after routing: release 1.2's macro plan and die](doc/images/md_lane_lp.png)

### What changed from release 1.2

Only the RTL, by a patch for power alone. Function, cycle counts, clocks,
modes, ports, pins, outline, macro plan and power grid are release 1.2's.

- Each SRAM wrapper gates its macro's clock by the registered `macro_ce`, its
  write enable, address and write data by `ce`, and its read register by
  `read_done` in place of the enable muxes. The read latency stays three
  cycles.
- 17 groups of pipeline registers that loaded on every edge (3,781 flops in
  the quantizer, forward transform, Y2 unit, cost accumulator, rate estimate
  and inverse transform) sit behind gates that their stage's valid or phase
  opens, each enable a flop of its own OR'ed with the unit's reset.
- u_ahb_regs, the port-capture flops of u_ms_port and registers without a
  reset are left as they are, and so is the Y2 unit's inverse WHT, whose held
  output is read after its pass.
- The synthesis is 13,470.7 um2, 58.9 um2 below release 1.1's.

### Targets and results of the power-recovery layout

Figures from the run "power, final" (sign-off at SS, TT and FF with
extracted parasitics and 5% OCV, against the locked md_lane_lp limits) and
from the project's own checks on the same layout. Paths through the SRAM
macros rest on their typical views and are estimates.

| target | limit | measured | status |
|---|---|---|---|
| power at the bench workload | at most 45 mW | 40.67 mW (release 1.2: 66.70 mW) | met |
| die area | at most 29,700 um2 | 29,416.6 um2 (209.520 x 140.400 um) | met |
| standard-cell area | at most release 1.1's 16,951 um2 | 16,728.8 um2 (synthesis 13,470.7 um2) | met |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup +23.7 ps at SS, hold +7.6 ps at FF, func and shift | met |
| cycles a macroblock (bench workload) | at most 1,900 | 1,218 | met |
| intra 4x4 reconstruction loop | at most 32 cycles | 26 | met |
| standard cells | about 50,000 planned, 100,000 ceiling on synthesized cells | 80,529 synthesized, 100,291 placed | over plan |
| SLVT share | at most 32% of cells | 5.1% | met |
| static IR drop | 3% per rail | 0.87% | met |
| port registers around the mean arrival | 30 ps | 11.6 ps (sign-off), 10.7 ps at SS (own report) | met |
| global route overflow before detailed routing | none | one gcell edge one track over its adjusted capacity, free tracks left | not met |
| routing, DRC and LVS | clean | clean | met |
| clock-domain crossings | every one listed | 8 of 8 | met |
| equivalence of the routed netlist to the power-patched RTL | proved | proved (scan_en held at 0), and sign-off's equiv against the synthesis | met |
| scan shift | every chain | 16 of 16 chains | met |
| control outputs after reset | none unknown | none unknown, netlist and power-patched RTL | met |
| bench, coverage | every run, 90% lines and branches | 12 of 12 runs, 99.7% and 98.9% | met |
| mutants, drawn on the power-patched design | 85% main draw, 70% control | 24 of 30, control draw passed; two survivors are gate enables stuck at 1 whose equivalence proofs sign-off cut off at 20 s of CPU (a `tool:` row) | not met |
| closed groups forced to X in the bench's runs | no X on an output while its valid is high | 12 of 12 runs with the 25 groups that loaded on every edge; 8 of 12 with the read registers forced too | met for those groups |
| a proof for each gated group | every group | 33 of 41; 8 undecided (the Y2 groups' earlier counterexamples came from the proof's start tie and from a reset after the start, runs/power.rst) | not met |

### How it is built and checked

`make signoff-lp` builds the layout (`make lp-layout`: `lp-synth`, then the
flow from netlist-in), runs the project's own checks with their fault twins
(SLVT share, floorplan and scan targets against release 1.2's plan, clock
report, scan shift through the 16 chains, four-state reset on the netlist
and the power-patched RTL, equivalence of the routed netlist to the
power-patched RTL), the bench and the closed-group X simulation on the
power-patched RTL, the gated-group proofs, `signoff run
signoff/md_lane_lp.toml --release`, the power breakdown and the hand-off
views in build/handoff_lp. `make signoff` now runs it beside the compact
derivative, with one sign-off run at a time. CI runs the bench and the X
simulation with their fault twins on the power-patched RTL; the flow to
global placement and the proofs are left to `make signoff`.

### What stays open

- signoff/pending holds four rows: the derivative's mutant draw, the strict
  X simulation that also forces the read registers, the eight gated groups
  whose proofs stay undecided, and the global route's one gcell edge over
  capacity.
- The mutant row is a `tool:` row. Sign-off's help gives its proof that a
  mutant changes no output about a minute and says that `patience`
  multiplies every time-out, but each proof ran under a 20 s CPU limit at
  patience 3 and at patience 10 (runs/power.rst). The column-gate enable of
  u_fwd_xform and the read-gate enable of u_rate stuck at 1 only add loads
  while their stage is idle, and stay survivors undecided: 24 of 30 where 26
  are needed. The draw's other survivors are release 1.2's three and a lost
  reset in u_recon_path.u_inverse_valid, which the locked bench's reset runs
  do not reach. No own check proves the two enable mutants equal at
  md_lane's ports; the nearest stand-ins are make gated-proofs
  (forward_column bounded at 23 frames at fwd_xform's ports) and make
  gated-x-sim on the bench's runs.
- The derivative is not signed off: release 1.3's `make signoff` ends in
  SIGNOFF FAIL for it, and so exits 2. In that run the gated-group proofs
  passed 32 of 41, since quant_stage4 ran out of wall time beside three
  sign-off runs; the proofs now have CPU-time limits, and quant_stage4 is
  proved again (runs/release_1_3.rst).
- The power figures of the macros rest on their Liberty model, which charges
  the clock pin on every edge, and on the analysis power that sign-off adds.
- The gated-group proofs rest on unit rules read from md_lane (which outputs
  are read only while their valid is high) and on four input assumptions,
  listed in formal/gating/units.tsv; the load-group proofs start from a
  shared arbitrary state after a warm-up, and forward_column is bounded at
  23 frames.
- The global route of the derivative ends with one gcell edge one track over
  its adjusted capacity at u_edge_u's pin edge, where release 1.2's ended
  with none; detailed routing has no violation.
- Release 1.2's open items stand for the derivative as well.

## Release 1.2: the compact derivative

| item | value |
|---|---|
| release commit | 4b545fa |
| run | "release 1.2" in runs/ (runs/release_1_2.rst): `make signoff` in a fresh clone, 2026-12-25, 154 minutes (08:58:38 to 11:32:33 UTC) |
| verdict | SIGNOFF PASS with `--release` for release 1.0 (signoff/md_lane.toml), the ECO (signoff/md_lane_eco1.toml) and the compact derivative (signoff/md_lane_compact.toml), lock compared |
| layout | release 1.1's patched synthesis laid out again by the full flow with the settings and plan values of flow/compact/ (runs/compact.rst) |
| area saved | 5,498 um2 of die a lane (15.7%), 10,996 um2 for the two lanes of an SoC |

![the compact layout after routing: the same macro plan on a 209.520 x 140.400 um die](doc/images/md_lane_compact.png)

### What changed from release 1.1

Only the outline and the floorplan. The netlist is release 1.1's patched
synthesis (81,339 cells), and the flow scripts are release 1.0's.

- The core is 205.200 x 136.080 um, from the patched synthesis at 64.3%
  starting utilization, and the die 209.520 x 140.400 um.
- The macros stand where release 1.0's script puts them on that core, and
  the channels keep their widths (22.2 um east of the column, 15.5 um in each
  edge pair). u_rate moves to the new centre.
- Global placement caps the cell density at 80% of its target north of the
  middle edge SRAMs, where the first layouts' global route overflowed.
- Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which cut
  the hold buffers' area by a fifth and kept the standard-cell area under
  release 1.1's.
- The power grid keeps its layers and pitches. The worst drop sits inside an
  edge SRAM's grid in both layouts, at 1.99%.

### Targets and results of the compact layout

Figures from the run "release 1.2", signed off by `signoff run
signoff/md_lane_compact.toml --release` at SS, TT and FF with extracted
parasitics and 5% OCV, against the derivative's locked limits (release 1.1's
with die_area_um2 at most 29,700 um2). Paths through the SRAM macros rest on
their typical views and are estimates.

| target | limit | measured | status |
|---|---|---|---|
| die area | at most 29,700 um2 | 29,416.6 um2 (209.520 x 140.400 um) | met |
| standard-cell area | at most release 1.1's 16,951 um2 | 16,700.4 um2 | met |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup +30.0 ps at SS, hold +8.0 ps at FF, func and shift | met |
| cycles a macroblock (bench workload) | at most 1,900 | 1,218 | met |
| intra 4x4 reconstruction loop | at most 32 cycles | 26 | met |
| standard cells | about 50,000 planned, 100,000 ceiling on synthesized cells | 81,339 synthesized, 99,516 placed | over plan |
| outline, 3:2 at the derivative's starting utilization | 64% | 205.200 x 136.080 um core, 64.3% | met |
| SLVT share | at most 32% of cells | 7.1% | met |
| static IR drop | 3% per rail | 1.99% VDD, 1.89% VSS | met |
| port registers around the mean arrival | 30 ps | 12.0 ps (sign-off), 10.6 ps at SS (own report) | met |
| power at the bench workload | reported | 66.7 mW, 40.6 mW of it the SRAM macros' Liberty figures | reported |
| global route overflow before detailed routing | none | none | met |
| routing, DRC and LVS | clean | clean | met |
| clock-domain crossings | every one listed | 8 of 8 | met |
| equivalence of the routed netlist to the patched RTL | proved | proved (scan_en held at 0), and sign-off's equiv against the patched synthesis | met |
| scan shift | every chain | 16 of 16 chains | met |
| control outputs after reset | none unknown | none unknown, netlist and patched RTL | met |
| bench, coverage | every run, 90% lines and branches | 12 of 12 runs, 99.7% and 98.9% | met |
| mutants, drawn on the patched design | 85% main draw, 70% control | 27 of 30 and 18 of 20 | met |

### How each release is built

`make signoff` builds and signs off all three. It synthesizes the patched
copy first, then runs `make signoff-base` (release 1.0: `make layout`, its
own checks, the mutant proofs, `signoff run signoff/md_lane.toml
--release`, hand-off views in build/handoff) followed by `make signoff-eco`
(release 1.1 on release 1.0's final layout, hand-off views in
build/handoff_eco1), and beside them `make signoff-compact` (the compact
derivative: `make compact-layout`, its own checks with their fault twins,
`signoff run signoff/md_lane_compact.toml --release`, hand-off views in
build/handoff_compact). Only one sign-off run goes at a time, since two side
by side took more memory than the machine's 47 GB. Each of the three
targets also runs alone. CI runs the compact derivative from the patched
synthesis through global placement with its floorplan checks; its early
sign-off (`make compact-early`) did not fit in CI's time and is covered by
the full sign-off that `make signoff` runs.

### What stays open

- signoff/pending is empty, and no testbench item is pending (there is no
  tb/pending).
- Three surviving mutants are unproved (inv_xform.v:206, cfg_shadow.v:296,
  sram_256x64.v:39), in every release; `make mutant-proofs-open` fails on
  the first two and the third has no proof (runs/mutant_proofs.rst). Their
  proofs also leave scan modes and the RTL's out-of-range reads (taken as 0)
  out, and ran on release 1.0's RTL, not on the patched copy.
- Port slack of mode shift under the hand-off SDC is not compared, since a
  plain timer loses the clock behind every clock gate while scan_en is high.
- `ahb_htrans[0]` has only its pin shape in the GDS, no metal of its own.
- The SRAM macros have typical timing views only, and their power is what
  their Liberty states.
- The cell count is over the plan's 50,000.
- The hold estimate that the flow repairs against is up to 4.8 ps optimistic
  on the compact layout (runs/compact.rst), inside the flow's 10 ps margin.
- The delay cells are new to the compact layout. Only sign-off's gate-level
  simulation and the project's netlist simulations of scan shift and reset
  ran through them.
- The ECO patch compares endpoints outside ahb_regs by random simulation
  only; the proof of the whole routed netlist against the patched RTL covers
  them. The testbench cannot see a refused write to rate-table word 6, and
  sees one to word 7 only through ROW_PENDING.

## Release 1.1

| item | value |
|---|---|
| release commit | 0ab5d75 |
| run | "release 1.1" in runs/ (runs/release_1_1.rst): `make signoff` in a fresh clone, 2026-12-25, 119 minutes |
| verdict | SIGNOFF PASS with `--release` for release 1.0 (signoff/md_lane.toml) and for the ECO (signoff/md_lane_eco1.toml), lock compared, frozen passed |
| layout | release 1.0's final layout with the ECO (runs/eco1.rst): 109 cells added, 22 removed, none moved or resized, 278 nets rerouted |

![the ECO's cells highlighted near the north edge of the core](doc/images/md_lane_eco1.png)

### What changed from release 1.0

- A transfer taken with `ahb_hsize` other than word, or with `ahb_haddr[1:0]`
  other than 0, gets the two-cycle ERROR response, and no register, staged
  rate word, START, IRQ_STATUS bit or pending state moves
  (doc/interface.rst, Register file and Requests that meet).
- ID bits 7 to 0 are the revision: 0x00 in release 1.0, 0x01 in release 1.1.
- The change is a patch (eco/rtl.patch, with eco/tb.patch and
  eco/model.patch), applied by `make eco` to a copy under build/eco and laid
  into release 1.0's routed database by a scripted ECO stage
  (scripts/eco_patch.py, flow/eco.tcl). Six registers of ahb_regs changed.
- `ahb_hsize` and `ahb_haddr[1:0]` are now read, each through an input
  buffer, which leaves `ahb_htrans[0]` as the only unread input.

### Targets and results of the ECO layout

Figures from the run "release 1.1", signed off by `signoff run
signoff/md_lane_eco1.toml --release` at SS, TT and FF with extracted
parasitics and 5% OCV, against the same locked limits. Paths through the
SRAM macros rest on their typical views and are estimates.

| target | limit | measured | status |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup +23.4 ps at SS, hold +7.6 ps at FF, func and shift | met |
| cycles a macroblock (bench workload) | at most 1,900 | 1,218 | met |
| intra 4x4 reconstruction loop | at most 32 cycles | 26 | met |
| standard cells | about 50,000 planned, 100,000 ceiling | 81,339 in the patched synthesis, 99,558 placed | over plan |
| die outline | 34,915 um2 (frozen) | unchanged, 34,914.6 um2 | met |
| ECO: cells added, removed, resized, moved | at most 130, 22, 0, 0 (the ECO's plan) | 109, 22, 0, 0 | met |
| ECO: nets rerouted | at most 400 | 278 | met |
| frozen: pins, pin order, outline, placement, clock tree | unchanged | unchanged (placement except the 22 removed gates) | met |
| SLVT share | at most 32% of cells | 6.4% | met |
| static IR drop | 3% per rail | 1.98% | met |
| power at the bench workload | reported | 66.7 mW, 40.6 mW of it the SRAM macros' Liberty figures | reported |
| routing, DRC and LVS | clean | clean | met |
| clock-domain crossings | every one listed | 8 of 8 | met |
| equivalence of the routed netlist to the patched RTL | proved | proved (scan_en held at 0), and sign-off's equiv against the patched synthesis | met |
| scan shift | every chain | 16 of 16 chains | met |
| control outputs after reset | none unknown | none unknown, netlist and patched RTL | met |
| bench, coverage | every run, 90% lines and branches | 12 of 12 runs, 99.7% and 98.9% | met |
| mutants, drawn on the patched design | 85% main draw, 70% control | 27 of 30 and 18 of 20 | met |

### How each release is built

At release 1.1, `make signoff` built and signed off both, in order: `make signoff-base`
(release 1.0: `make layout`, its own checks, the mutant proofs, `signoff run
signoff/md_lane.toml --release`, hand-off views in build/handoff) and `make
signoff-eco` (release 1.1: `make eco`, the patched model's cases, its own
checks on the ECO layout, `signoff run signoff/md_lane_eco1.toml --release`,
hand-off views in build/handoff_eco1). The release 1.0 netlist that this
rebuilds is the release 1.0 run's, byte for byte (runs/release_1_1.rst).

### What stays open

- signoff/pending is empty, and no testbench item is pending (there is no
  tb/pending).
- Three surviving mutants are unproved (inv_xform.v:206, cfg_shadow.v:296,
  sram_256x64.v:39), in both releases; `make mutant-proofs-open` fails on the
  first two and the third has no proof (runs/mutant_proofs.rst). Their proofs
  also leave scan modes and the RTL's out-of-range reads (taken as 0) out.
  The mutant proofs ran on release 1.0's RTL, not on the patched copy.
- Port slack of mode shift under the hand-off SDC is not compared, since a
  plain timer loses the clock behind every clock gate while scan_en is high.
- `ahb_htrans[0]` (and in release 1.0 also `ahb_haddr[1:0]` and
  `ahb_hsize[2:0]`) has only its pin shape in the GDS, no metal of its own.
- The SRAM macros have typical timing views only, and their power is what
  their Liberty states.
- The cell count is over the plan's 50,000.
- About 2.5 ps of hold estimate optimism remains between global and detailed
  routes (runs/hold_correlation.rst); the ECO's hold buffers were placed on
  the same estimates, to the flow's 10 ps margin.
- The ECO patch compares endpoints outside ahb_regs by random simulation
  only; the proof of the whole routed netlist against the patched RTL covers
  them. The testbench cannot see a refused write to rate-table word 6, and
  sees one to word 7 only through ROW_PENDING.

## Release 1.0

| item | value |
|---|---|
| release commit | bafdcda |
| run | "release 1.0" in runs/ (runs/release_1_0.rst): `make signoff` in a fresh clone, 2026-12-24, 69 min 35 s |
| verdict | SIGNOFF PASS with `--release`, lock compared, 29 checks passed |
| layout | the same netlist as the closure pass, byte for byte; the picture above is that layout |

### Targets and results

Figures from the run "release 1.0": the RTL of commit 0f37fc8, synthesized,
placed and routed by `make layout`, then judged by the full `signoff run
--release` at SS, TT and FF with extracted parasitics and 5% OCV. The SRAM
macros have typical timing views only, so the figures of paths through them
are estimates.

| target | limit | measured | status |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup +23.4 ps at SS, hold +7.6 ps at FF, func and shift | met |
| cycles a macroblock (bench workload) | at most 1,900 | 1,218 | met |
| intra 4x4 reconstruction loop | at most 32 cycles | 26, measured by the testbench in every run | met |
| standard cells | about 50,000 planned, 100,000 ceiling | 81,358 synthesized (25,138 registers), 99,471 placed with scan, tree and repair | over plan |
| die outline, 3:2 at 54% starting utilization | 34,915 um2 (frozen) | 227.664 x 153.360 um, 34,914.6 um2 | met |
| SLVT share | at most 32% of cells | 6.4% | met |
| static IR drop | 3% per rail | 1.98% | met |
| power at the bench workload | reported | 66.7 mW, 40.6 mW of it the SRAM macros' Liberty figures | reported |
| port registers around the mean arrival | 30 ps | 7.5 ps (sign-off), 9.6 ps at SS (own report) | met |
| routing | M1 to M7, no marker | 0 markers, sign-off routing 6 of 6 | met |
| DRC and LVS | clean | clean | met |
| clock-domain crossings | every one listed | 8 of 8 | met |
| equivalence of the routed netlist | proved | proved (scan_en held at 0) | met |
| scan shift | every chain | 16 of 16 chains, every checked bit | met |
| control outputs after reset | none unknown | none unknown, netlist and RTL | met |
| bench, coverage | every run, 90% lines and branches | 12 of 12 runs, 99.7% and 98.9% | met |
| mutants | 85% main draw, 70% control | 27 of 30 and 18 of 20 | met |

### Hand-off views

`make handoff` builds them from the final layout into build/handoff, and
`make signoff` runs it after the sign-off run, whose timing folder it needs.
None is committed; doc/integration.rst describes each.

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

### What stays open

- signoff/pending is empty, and no testbench item is pending (there is no
  tb/pending).
- Three surviving mutants are unproved (inv_xform.v:206, cfg_shadow.v:296,
  sram_256x64.v:39); `make mutant-proofs-open` fails on the first two and
  the third has no proof (runs/mutant_proofs.rst). Their proofs also leave
  scan modes and the RTL's out-of-range reads (taken as 0) out.
- Port slack of mode shift under the hand-off SDC is not compared, since a
  plain timer loses the clock behind every clock gate while scan_en is high.
- Six unread inputs (`ahb_haddr[1:0]`, `ahb_hsize[2:0]`, `ahb_htrans[0]`)
  have only their pin shape in the GDS, no metal of their own.
- The SRAM macros have typical timing views only, and their power is what
  their Liberty states.
- The cell count is over the plan's 50,000 (81,358 synthesized).
- About 2.5 ps of hold estimate optimism remains between global and detailed
  routes (runs/hold_correlation.rst).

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
| `make bench` | runs the twelve testbench runs in the simulator (release 1.0; the patched bench is build/eco/src/tb/run_bench.sh) |
| `make synth floorplan place cts route final` | the layout flow, each stage from the saved database of the one before |
| `make layout` | every stage from synthesis to GDS, in order |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode of the final layout in build/handoff, read back and checked |
| `make scan-shift`, `make reset-four-state`, `make clock-report` | the project's own checks on the final layout, each with a `-fault` twin that must fail |
| `make equivalence-final` | proves the routed netlist equal to the RTL, scan_en held at 0 |
| `make slack-correlation` | sign-off's worst hold and setup endpoints under the flow's estimates (CORRELATION_TIMING names the sign-off run) |
| `make picture` | the routed picture in doc/images from the final layout (the compact one with FLOW_VARIANT, FLOW_CONFIG and FLOW_PLAN of the compact derivative and PICTURE=doc/images/md_lane_compact.png) |
| `make eco` | applies eco/*.patch to a copy in build/eco/src, synthesizes it and runs the ECO on the final layout as FLOW_VARIANT eco1 |
| `make eco-picture` | the ECO picture in doc/images, with the ECO's cells highlighted |
| `make compact-layout` | the compact derivative from the patched synthesis to GDS, as FLOW_VARIANT compact |
| `make congestion-picture` | the global-route congestion map of CHECK_STAGE as a picture in doc/images |
| `make lp-layout` | the power-recovery derivative from the power-patched synthesis to GDS, as FLOW_VARIANT lp |
| `make lp-bench`, `make gated-x-sim`, `make gated-proofs` | the bench, the closed-group X simulation and the gated-group proofs on the power-patched RTL, each with a `-fault` twin; `make gated-x-sim-all` forces the read registers too |
| `make signoff` | rebuilds release 1.0 and then its ECO (release 1.1), and beside them the compact derivative and the power-recovery derivative, and for each runs the project's own checks, the full sign-off with the release bars (nothing may be open) and the hand-off views; `signoff-base`, `signoff-compact`, `signoff-lp` and `signoff-eco` run one each |
