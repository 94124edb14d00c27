Release 1.4
===========

Release 1.4 is commit 2a53481: the four configurations of release 1.3 with
the register file's fabric reset and START outcome mended
(runs/fabric_reset.rst), all rebuilt from nothing. Release 1.0's design and
the compact derivative ended in SIGNOFF PASS with the release bars. The ECO
ended in SIGNOFF FAIL on sign-off's equivalence check alone, and the
power-recovery derivative on its mutant draw alone, as in release 1.3. Both
stand open in signoff/pending, so neither is signed off.

Run
---

================= ===========================================================
commit            2a53481 (the mend, the testbench, the specification, the
                  reset proofs in CI, the ECO targets and records of the new
                  layouts)
checkout          a fresh clone of that commit, placed beside the project's
                  checkout so that the locked limits are found, with no build
                  folder
command           ``make signoff``
started, ended    2026-12-26 12:23:59 UTC, 14:05:54 UTC; the ECO's sign-off
                  then ran by hand in the same clone, 14:45:03 to 15:23:38
                  UTC, and its hand-off views after it
duration          101 min 55 s wall clock for ``make signoff`` (1,090 min of
                  user time, 16.8 GB the largest process), 39 min for the
                  ECO's sign-off
result            ``make signoff`` exit 2: ``make signoff-eco`` stopped at
                  the ECO layout's equivalence proof, undecided at its 1800 s
                  budget, and the power-recovery derivative failed its
                  sign-off. SIGNOFF PASS for signoff/md_lane.toml and
                  signoff/md_lane_compact.toml; SIGNOFF FAIL for
                  signoff/md_lane_eco1.toml (29 passed, equiv failed) and
                  signoff/md_lane_lp.toml (28 passed, mutants failed)
================= ===========================================================

``make signoff`` synthesized the patched and the power-patched copies once,
then ran ``make signoff-base`` followed by ``make signoff-eco``, and beside
them ``make signoff-compact`` and ``make signoff-lp``, whose output went to
build/signoff_compact.log and build/signoff_lp.log and was printed after.
Each sign-off run took a lock, so only one ran at a time; they went in the
order compact, release 1.0's design, power recovery. The ECO's own checks ran
and passed up to its equivalence proof, where the target stopped; its
sign-off and hand-off views were then run by hand with the same commands
that the target holds.

Every final netlist is the one of the layouts in runs/fabric_reset.rst,
byte for byte: the flow repeats exactly at four threads.

Release 1.0's design
--------------------

Its own checks, the mutant proofs and the reset proofs passed, and each
fault twin failed as it must. Its sign-off::

    PASS  crossings    11 of 11 items passed
    PASS  mutants      2 of 2 items passed, 1406 s
    PASS  gatesim      24 of 24 items passed, 1525 s
    PASS  rtl          7 of 7 items passed, 1801 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=81112 die_area_um2=34915
    cell_area_um2=16953 power_mw=66.676 setup_slack_ns=0.022747 hold_slack_ns=0.007813 exceptions=11
    SIGNOFF PASS md_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO
-------

``make eco`` took 13:34:04 to 13:35:14 and gave the ECO of
runs/fabric_reset.rst (113 cells added, 26 removed, 247 nets rerouted). SLVT
share, floorplan, clock report, scan shift and four-state reset passed with
their fault twins. The proof of the routed netlist against the patched RTL
ended inconclusive (exit 2) when its 1800 s wall budget ran out: no relation
between the registers was found, and 28 compare points of
u_fwd_xform.coefficient_q stayed undecided (the checker's own lines are in
tools/logs/eco1_equivalence.txt). It ended the same way run alone on the
same netlist, and without the synthesis hints after 1,416 s. The sign-off,
run by hand::

    PASS  frozen       6 of 6 items passed, 441 s
    PASS  rtl          7 of 7 items passed, 1470 s
            note: not a full proof: 1514 of 76437 compare points rest on 20000 random cycles
    ERROR equiv        5 of 6 items passed, 2291 s
            error registers: 258 of 25140 registers' next states are undecided:
            u_fwd_xform.coefficient_q[24], u_fwd_xform.coefficient_q[25], ... and 253 more
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL md_lane_eco1 (not signed off): 29 passed; failed: equiv

The ECO layout keeps release 1.0's synthesis outside ahb_regs, while the
check compares it with the patched synthesis. Both have the same 25,140
registers, but since the register file's reset change release 1.0's
synthesis has 81,112 cells and the patched one 81,361, so the forward
transform's arithmetic is compared across two structures. Before the change
the two syntheses were close and the check passed in minutes. The miss
stands in signoff/pending. A reference made by applying the ECO's patch to
release 1.0's synthesized netlist would remove the cause; it was not tried.

The ECO's hand-off views, built by hand after its sign-off, were read back
with every check passing, and their fault twins failed as they must.

Compact derivative
------------------

::

    PASS  mutants      2 of 2 items passed, 1474 s
    PASS  rtl          7 of 7 items passed, 1640 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=81361 die_area_um2=29417 cell_area_um2=16677 power_mw=66.694
    setup_slack_ns=0.025647 hold_slack_ns=0.006991
    SIGNOFF PASS md_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power-recovery derivative
-------------------------

Its own checks passed with their fault twins, the bench and the closed-group
X simulation passed 12 of 12, the strict X simulation 8 of 12 and the
gated-group proofs 33 of 41 (the same eight undecided as at commit e868e5e),
as signoff/pending says. Sign-off's mutant proofs again ran under ``prlimit
--cpu=20`` (51 proofs) and ``--cpu=33`` (10), and the same six mutants
survived::

    FAIL  mutants      1 of 2 items passed, 1426 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    figures: power_mw=40.608 setup_slack_ns=0.02439 hold_slack_ns=0.007888 cell_area_um2=16730
    SIGNOFF FAIL md_lane_lp (not signed off): 28 passed; failed: mutants

Not checked
-----------

The landing checks ran on a clean clone of commit 50bc4cd beside the ECO's
sign-off (10 passed, 0 failed, about 10 minutes). The hand-off views were
read back, not used in a design.
