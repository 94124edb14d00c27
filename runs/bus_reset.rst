Bus outputs in reset
====================

Release 1.4 put the assertion of ``hresetn`` through ``fabric_reset_sync``,
so the register file takes its reset values at the third rising edge of
``hclk`` that sees the pin low. ``hreadyout_q`` and ``hresp_q`` took their
reset there as well, and ``ahb_hreadyout`` came straight from
``hreadyout_q``. A transfer held in wait states when ``hresetn`` fell, such as
a configuration write behind START_PENDING or a rate-table write or START
behind ROW_PENDING, kept ``ahb_hreadyout`` low at the second and third edges
that saw the pin low, where AHB-Lite asks every slave to hold HREADYOUT high
during reset. Releases 1.4 and 1.5 stated this as a deviation in the
integration notes. It held in all four configurations.

Testbench first
---------------

The reset_sweep run gained a held-transfer scenario (commit 87393c0): a
FRAME_SIZE write during START_PENDING, a rate-table write during ROW_PENDING
and a START during ROW_PENDING, each first run without ``hresetn`` to measure
its wait states (9, 8 and 8 cycles), then twice with ``hresetn`` falling in
the wait, 15 ps after an ``hclk`` edge and 15 ps before one. The scenario
fails if the transfer was not held when the pin fell. The bench's reset
monitor now requires HREADYOUT high and HRESP low from the second edge that
sees ``hresetn`` low, in every run, where it began at the fourth before. On
the release 1.5 RTL both fail in the default simulator and in Verilator with
the same lines, six cases alike::

    ERROR tb: HREADYOUT low at hclk edge 2 after hresetn fell, at 36822.2 ns
    ERROR tb: HREADYOUT low at hclk edge 3 after hresetn fell, at 36824.2 ns
    ERROR tb: held transfer reset, FRAME_SIZE write during START_PENDING, hresetn 15 ps after an hclk edge: HREADYOUT low at hclk edges 2, 3 of the 10 that saw hresetn low, at 36839.4 ns
    BENCH FAIL: 18 errors in test reset_sweep

With the ECO's patches the bus run failed the monitor as well, since its
sub-word writes during ``hresetn`` got the ERROR response at the second and
third edges.

Fix
---

A flop of its own in ``fabric_reset_sync`` (``bus_reset_q``) samples the pin
at every ``hclk`` edge. It drives one OR gate in front of ``ahb_hreadyout``
and one AND gate in front of ``ahb_hresp`` and nothing else but its scan
neighbour, so from the first edge that sees ``hresetn`` low until the first
edge after the release the bus shows HREADYOUT high and OKAY. The register
file's own state, its synchronized reset at the third edge, the
whole-or-absent row and START copy, the first access after the release and
the minimum reset lengths are unchanged. The synchronizer's first stage
could have served, but sign-off's crossing check rightly requires that it
feed its second stage alone, so the new flop has a crossing entry of scheme
``other`` in each configuration. A metastable value has the rest of the
``hclk`` cycle, less the 900 ps output budget, to settle before the master
samples it.

With the fix all twelve bench runs pass in the default simulator for rtl/,
for the ECO's sources and for the power-recovery sources.

Layouts
-------

Every configuration was laid out again from the changed RTL, the ECO on the
new release 1.0 layout, all at four threads (commit 64c0b89 with the
settings of release 1.5).

=================== ============ ================================ ==================
layout              flow slack   global route                     detailed route
=================== ============ ================================ ==================
release 1.0's flow  +18.5 ps     1 gcell edge, one track          no violation
compact             +16.8 ps     91 edges, 96 tracks              no violation
power recovery      +18.0 ps     2 edges, one track each          no violation
=================== ============ ================================ ==================

The ECO added 107 cells (102 of the new cones and five input buffers),
swept 25 gates of the old cones and rerouted 242 nets; no start cell moved
or changed size. Its frozen exceptions in signoff/md_lane_eco1.toml name the
25 swept gates of the new base layout. Every overflowing gcell edge has free
tracks left. The compact layout's lie just north of u_edge_y1, where the
tightest gcell is at 106% of what detailed routing can fill and 0.1% of the
die is above 100%. Its placement's congestion map shows no gcell above 100%
and 5,314 of 90,282 at 90% or more, against 5,420 in release 1.2's layout,
so the overflow comes from the global route's detours around that spot and
not from a denser placement. It stands in signoff/pending with the others.

Sign-off before the release run
-------------------------------

Each configuration was signed off once on these layouts from the project's
checkout, without the release bars and with the testbench of release 1.5
(the bench's new checks entered the checkout after these runs started), the
ECO, compact and power-recovery runs with ``--record``:

=================== ==================================================================
configuration       result
=================== ==================================================================
release 1.0's       FAIL on record alone: wire length 617,315 um against 604,740 and
design              6,262 excepted endpoints against 6,260; a run of the routing and
                    exceptions checks with ``--record`` renewed both
ECO                 FAIL on frozen alone: its exceptions still named the 26 gates
                    swept from the release 1.5 base; with the 25 of the new base,
                    ``--only frozen`` passed 6 of 6
compact             PASS, 28 checks
power recovery      OPEN on mutants alone (24 of 30, the ``tool:`` row)
=================== ==================================================================

Crossings passed 12 of 12 items in each, one more than before, and list the
new flop with the other ``hresetn`` registers as taken on their reason
(``other/hresetn#2``). Setup and hold at sign-off were +26.2 and +7.2 ps for
release 1.0's design and the ECO, +29.0 and +8.3 ps for the compact and
+20.0 and +7.7 ps for the power-recovery derivative. The standard-cell area
grew with the new placements: 17,071.6 um2 for release 1.0's design (16,952.6
before), 16,713.9 um2 for the compact and 16,738.3 um2 for the
power-recovery derivative, both under their 16,951 um2 bar.

The project's own checks on release 1.0's layout passed: the reset proofs,
scan shift and four-state reset, each with its fault twin failing as it
must, the SLVT share, the equivalence of the routed netlist and the mutant
proofs. ``make eco-equivalence`` proved the ECO layout equal to its carried
netlist, and its fault twin failed as it must. The landing checks passed on a clean clone of 58f270c with HOME
empty (10 passed, 0 failed, 11 minutes).

The release run is in runs/release_1_6.rst.
