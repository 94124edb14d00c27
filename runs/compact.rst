Compact derivative
==================

The compact derivative is release 1.1's design laid out again by the full
flow on a die of 29,416.6 um2, 15.7% below the 34,914.6 um2 of releases 1.0
and 1.1, at 1.0 GHz and within every other limit of release 1.1. Its netlist
is the patched synthesis of ``make eco`` (81,339 cells), and its settings and
plan values are in flow/compact/. ``make compact-layout`` builds it to GDS in
about 6 minutes at 4 threads.

Outline
-------

The outline is derived from the patched synthesis as release 1.0's was from
the frozen one, at 64% starting utilization (doc/spec.rst, section Compact
derivative): 13,529.6 um2 of cells and 4,425.3 um2 of macros over 0.64 give
28,054.5 um2, so the core is 205.200 x 136.080 um on the 0.432 / 2.16 um grid
(64.30%), and the die with its 2.16 um margins is 209.520 x 140.400 um. The
floorplan step wrote::

    cell_area_um2 13529.6
    macro_area_um2 4425.3
    core_um 205.200 136.080
    utilization_pct 64.3
    die_area 0 0 209.520 140.400

The macros stand where release 1.0's script puts them on the smaller core:
the column and the edge SRAMs at the same places as in release 1.0, and
u_rate at the new centre (x = 88.128 um, y = 91.440 um).

First layout: cells over release 1.1's area
-------------------------------------------

The first layout kept release 1.0's channels and halos and every flow
setting but the placement density (0.72 against 0.62), and ran to GDS in
about 4 minutes. It routed with no DRC marker, and the global-route estimate
put setup at +21.2 ps at the end of the flow. The global placement's routing
estimate found no congested gcell, and the final global route's tightest
place was one gcell at 102% at (83.2, 23.9) um, just above u_edge_y1, with
no gcell of the die over 100%. The global route used 28.3% of the routing
resources, with a total overflow of 45 tracks.

The congestion map of the second layout's placement (``make
congestion-picture``, which differs from the first only in its repair
buffers) shows the same. The heat lies at 90 to 100% over the region between
the predictor column and u_rate and above the middle edge SRAMs, where the
intra predictor and reconstruction path flops sit, and no gcell is above
100% (5,586 of 90,282 gcells at 90% or more). The macros read high because
the SRAMs block M1 to M4. The picture below is the same map of the third
layout (5,420 gcells at 90% or more).

.. image:: ../doc/images/md_lane_compact_congestion.png

Sign-off's size and placement checks then measured 16,992 um2 of standard
cells, 41 um2 over release 1.1's 16,951 um2, which the derivative's goal
holds::

    fail cell_area_um2: 16992 (at most 16951)

The cells are release 1.1's until scan insertion (17,955 um2 with macros at
the floorplan, 19,788 um2 after scan). The largest area that the flow adds
after that is hold repair. The routed netlist held 13,091 hold buffers
(10,256 BUFx2 and 2,835 BUFx4, about 1,037 um2). Of the pins that they
drive, 9,988 are scan inputs (SI) and 1,076 are D pins, so they mostly pad
the scan shift paths, which the flow times at the functional clock with the
8 ps hold uncertainty and the 10 ps margin. Release 1.0's layout has 13,297
of them. Their number follows the scan chains, which stay as long, and not
the die.

Second layout: delay cells for hold
-----------------------------------

The platform bars every fractional-drive cell (``*xp*``), which takes out
the kit's delay cells HB1xp67 to HB4xp67 too. At FF and the smallest load,
BUFx2 gives 11.0 ps for 0.0729 um2 and BUFx4 15.5 ps for 0.1021 um2, while
HB1xp67 gives 9.8 ps for 0.0583 um2 and HB4xp67 28.6 ps for 0.1021 um2,
which is up to 1.9 times the delay per um2. The derivative's settings free
the four HB cells and keep every other fractional-drive cell barred.

Hold repair then used 11,030 HB1xp67, 2,140 HB2xp67, 71 HB3xp67 and 34
HB4xp67 (13,275 in all), about 809 um2 instead of 1,037 um2. The standard-cell
area fell to 16,751.7 um2, 199 um2 under the goal, and nothing else moved.
The placement read -1.0 ps of setup at the flow's estimate (the same
quantizer squaring path as in release 1.0), the global route's total overflow was 72 tracks
(45 in the first layout), with no gcell of the die over 100%,
detailed routing ended with 0 violations, and the flow's final estimate
was +17.2 ps.

The full sign-off of this layout (``signoff run signoff/md_lane_compact.toml``
without ``--release``) passed 28 checks, and only record failed, for want of
the derivative's rows in runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 589 s
    PASS  routing      6 of 6 items passed, 1475 s
    PASS  drc          3 of 3 items passed, 1884 s
    PASS  ir           2 of 2 items passed, 2007 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... die_area_um2=29417 core_area_um2=27924 cell_area_um2=16752 ... setup_slack_ns=0.022936 hold_slack_ns=0.007615

Third layout: a density cap at the overflow
-------------------------------------------

The second layout had gone on to detailed routing with a global-route
overflow of 72 tracks, which the detailed router resolved, but the rule is
no overflow before detailed routing. Every overflowing gcell edge lay in one
cluster, from x = 72 to 87 um and y = 16 to 45 um: on the pin edge of
u_edge_y1 (x = 73.4 um), in the channel mouth of the first edge pair, and
north of u_edge_y1 and u_edge_u, where the congestion map is hottest. In
the 20 um strip north of those two SRAMs the placed cells filled 67% of the
area (505.7 um2 of 751 um2) at global placement.

The derivative's plan therefore caps the cell density in one box, from 4 um
west of u_edge_y1 to the east edge of u_edge_u and from the core's south
edge to 20 um above the SRAMs (flow/macros.tcl, plan value
``edge_density_caps``). A first try with the cap at 60% stopped in detailed
placement, which takes a partial blockage as a hard one and refused the tap
and end cells under it. Global placement had honoured it strongly (291 um2
in the strip, 39%). With the cap at 80% and removed once global placement is
done (flow/density_caps.tcl), the strip held 406 um2 (54%), the global route
had no overflow (the tightest gcell at 97%), detailed routing ended with 0
violations, the flow's final estimate was +23.6 ps of setup, and the
standard-cell region lost 51 um2 of cells against the second layout. This is
the compact layout that is signed off, and ``make compact-layout`` rebuilt it
byte for byte under its own flow variant. Its full sign-off with
``--record`` ended in SIGNOFF PASS with 28 checks passed and wrote the
derivative's rows of runs/signoff.csv. No ECO stage was needed, since
sign-off left nothing to fix.

Hold against sign-off
---------------------

``make slack-correlation`` timed sign-off's worst 20 hold endpoints at FF and
worst 20 setup endpoints at SS of the second layout's sign-off in that
layout, as in
runs/hold_correlation.rst (estimate minus sign-off, in ps):

========================= =================== ===================
column                    hold at FF          setup at SS
========================= =================== ===================
estimate                  +0.7 to +3.2, +1.6  -18.1 to +580, +21.1
flow extracted            -0.3 to +1.9, +0.5  -15.7 to +600, +23.3
flow extracted, func      -0.3 to +1.9, +0.5  -15.7 to -2.8, -6.9
sign-off SPEF, func       -0.1 to +0.0, +0.0  -5.1 to -0.0, -1.0
========================= =================== ===================

The hold estimate that the repair used is at most 3.2 ps optimistic here,
against 12.3 ps before the flow took the kit's extraction rules, so the
10 ps margin left +7.6 ps at FF in sign-off, as in release 1.1. On the third
layout the same comparison gave +0.9 to +4.8 ps (mean +2.6 ps) for hold and
-11.6 to -2.8 ps for setup at the estimate, and sign-off read +8.0 ps of
hold at FF. The large
setup rows of the first two columns are port paths under the flow's
constraints, whose reference pin is not yet at the routed tree's mean.

Power grid
----------

The grid keeps release 1.0's layers and pitches. The standard-cell region
is 23% denser, and the plan put the drop near 2.4% at the released pitch.
Sign-off measured 1.99% on VDD and 1.89% on VSS on the second and third
layouts, the same as release 1.1 (1.98% and 1.89%), at the same place in
every layout::

    drop/VDD  1.9857 % (at most 3), 13.9 mV at u_edge_y1.u_macro (81.8, 12.96)
    drop/VSS  1.8906 % (at most 3), 13.2 mV at u_edge_y1.u_macro (81.8, 12.576)

The worst point lies inside an edge SRAM's own grid, where its 2 mW enters
through M4 pins and M5 straps, so the strap pitch over the standard cells
does not set it, and the pitch stays.

Against release 1.1
-------------------

From the sign-off reports of release 1.1 (run "release 1.1") and of the
third compact layout (run "compact, density cap", a full ``signoff run
signoff/md_lane_compact.toml --record``, SIGNOFF PASS with 28 checks passed
and the record written):

================================ ==================== ====================
figure                           release 1.1          compact derivative
================================ ==================== ====================
die                              227.664 x 153.360 um 209.520 x 140.400 um
die area                         34,914.6 um2         29,416.6 um2 (-15.7%)
core area                        33,287.2 um2         27,923.6 um2
starting utilization             53.9%                64.3%
placed utilization               64.55%               76.00%
synthesized cells                81,339               81,339
placed cells                     99,558               99,516
standard-cell area               16,951.1 um2         16,700.4 um2
wire length                      617,728 um           583,369 um
setup at SS / TT / FF, func      +23.4 / +122.1 /     +30.0 / +118.5 /
                                 +163.6 ps            +161.8 ps
hold at SS / TT / FF, func       +19.0 / +12.6 /      +18.2 / +12.5 /
                                 +7.6 ps              +8.0 ps
setup at SS, shift               +7,694.3 ps          +7,692.8 ps
clock skew, port skew (SS)       22.7 ps, 7.6 ps      25.2 ps, 12.0 ps
clock latency, slew              240.4 ps, 35.0 ps    231.8 ps, 27.9 ps
IR drop, VDD / VSS               1.98% / 1.89%        1.99% / 1.89%
power at the bench workload      66.7 mW              66.7 mW
leakage at TT                    1.23 mW              1.23 mW
SLVT share (own script)          6.4%                 7.1%
DRC, router markers              0, 0                 0, 0
================================ ==================== ====================

The die is 5,498 um2 smaller, 10,996 um2 for the two lanes of an SoC.

.. image:: ../doc/images/md_lane_compact.png

Checks
------

On the third compact layout, from the same working copy: the SLVT share
(7.1% of 99,516 cells), the floorplan and scan targets with the derivative's plan
(outline size, 64.3% starting utilization, macros, channels, pins, layers,
taps, chains), the same check with release 1.0's plan, which fails on the
outline size and the starting utilization as it must, and the misplaced-macro
twin, which fails on six items. The clock report put every port register
within 10.6 ps of the mean at SS and 10.3 ps at FF, and its twin failed. Scan
shift passed on all 16 chains, and its short-chain twin failed. The
four-state reset left no control output unknown on the routed netlist and on
the patched RTL. The routed netlist was proved equal to the patched RTL with
scan_en held at 0. The hand-off views of the compact layout were built and
read back by ``make handoff`` with its fault twin. Its SDC check first failed
on the second layout: the worst input port slack at SS was 26.36 ps against
sign-off's 25.23 ps, over its 1 ps bar, because sign-off had picked another
reference pin near the mean arrival, one behind a clock gate whose late
arrival lay 1.13 ps later. The check now measures the late arrival at both
pins in its own session and allows for their distance at SS as it did at FF,
and on the closure-pass layout its residual is then 0.00 ps.

Not checked here: the delay cells are new to this layout, and the netlist
simulations of scan shift and reset are the only simulations that ran
through them (sign-off's gatesim passed on the routed netlist too). The
SRAM macros have typical timing views only, so the figures of paths
through them are estimates.
