Release 1.5
===========

Release 1.5 is commit 34218b3: release 1.4's design in all four
configurations, with the ECO's sign-off comparing the ECO layout with the
synthesized netlist that it carries. Release 1.0's design, the ECO and the
compact derivative ended in SIGNOFF PASS with the release bars. The
power-recovery derivative ended in SIGNOFF FAIL on its mutant draw alone, as
in releases 1.3 and 1.4, and is not signed off.

Why the ECO's reference changed
-------------------------------

The ECO layout is release 1.0's final database with the cones of six
registers of ahb_regs rebuilt, so outside those cones it carries release
1.0's synthesis. Sign-off's equiv check compares the final netlist with the
synthesized netlist that the configuration names, and signoff/md_lane_eco1.toml
named the patched sources' own synthesis. Since release 1.4 changed release
1.0's RTL, the two syntheses differ outside the ECO's cones as well (81,112
against 81,361 cells, the same 25,140 registers), and the check left 258
registers of the forward transform undecided (runs/release_1_4.rst).

``scripts/eco_patch.py`` gained two options. With ``--direct-ports`` it takes
a synthesized netlist as its base, and with ``--netlist`` it writes the
patched netlist. ``make eco-reference`` runs it on release 1.0's synthesized
netlist with the patched synthesis, with the settings of the ECO itself: it
found the same six changed registers (five by random simulation, one more by
proof of the 1,468 endpoints of ahb_regs), rebuilt their cones with 108
cells in three rounds, swept 25 cells and proved the patched cones equal to
the patched synthesis's. The result, build/eco/reference/md_lane.v, has
81,195 cells (81,112 + 108 - 25). On the ECO layout of release 1.4 it was
tried with ``signoff run --only`` before the commit:

================================ ===========================================
check                            result on the release 1.4 ECO layout
================================ ===========================================
equiv, size                      PASS, 6 of 6 items in 40 s; 2 of 2
gatesim                          PASS, 24 of 24 items, 1180 s
================================ ===========================================

The project's own proof of the ECO layout against the patched sources was
undecided in release 1.4, with the patched synthesis as hints and without
hints. On the same netlists, before this run:

- the ECO layout against the patched sources, with release 1.0's synthesis
  stages as hints (8 threads): undecided at 1,379 s;
- the ECO layout against build/eco/reference, netlist against netlist (3
  threads): equivalent in 9 s;
- the same with u_ahb_regs.hresp_q's D tied to 0 by
  ``scripts/netlist_fault.py``: not equivalent, at ahb_hresp;
- the patched sources against build/eco/reference, with release 1.0's
  synthesis stages as hints (3 threads): undecided at 1,308 s;
- the same without hints (4 threads): undecided at 1,221 s.

Each ran under the equivalence checker's 1800 s budget, and each undecided
one found no relation between the registers.

A combinational proof in Yosys of the 96 endpoints of
u_fwd_xform.coefficient_q, release 1.0's synthesis against the patched
synthesis with the registers matched by name (the ECO script's own proof),
had not ended after 30 minutes and was stopped.

``make signoff-eco`` therefore runs ``make eco-equivalence`` (the layout
against the carried netlist), its fault twin and ``make
eco-equivalence-sources`` (the patched sources against that netlist), the
last in the background beside the sign-off. The checker's lines are in
tools/logs/eco1_sources_equivalence.txt.

Run
---

================= ===========================================================
commit            a2d1488 for ``make signoff``; 34218b3 for the ECO's second
                  sign-off, whose one change removes a stale open row
checkout          a fresh clone of a2d1488, placed beside the project's
                  checkout so that the locked limits are found, with no build
                  folder; moved to 34218b3 for the ECO's second run
command           ``make signoff``, then ``make signoff-eco``
started, ended    2026-12-26 17:02:55 UTC to 18:38:44 UTC for ``make
                  signoff``; 18:57:55 UTC to 19:29:36 UTC for ``make
                  signoff-eco``
result            ``make signoff`` exit 2: the ECO's sign-off failed on a
                  stale open row, and the power-recovery derivative failed its
                  sign-off. ``make signoff-eco`` at 34218b3 exit 2: its sign-off passed and
                  its hand-off views were read back, and the target failed at
                  its end on the undecided proof of the patched sources.
                  SIGNOFF PASS for signoff/md_lane.toml,
                  signoff/md_lane_eco1.toml (second run) and
                  signoff/md_lane_compact.toml; SIGNOFF FAIL for
                  signoff/md_lane_lp.toml (28 passed, mutants failed)
================= ===========================================================

Every final netlist, the ECO's included, is the one of release 1.4, byte for
byte, and the carried netlist is the one tried above.

Release 1.0's design and the compact derivative
-----------------------------------------------

Their own checks passed and each fault twin failed as it must; with release
1.0's design the mutant proofs and the reset proofs ran too and passed. Both
sign-offs gave release 1.4's figures::

    SIGNOFF PASS md_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS md_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO
-------

In ``make signoff``, ``make eco`` took 17:58:55 to 18:00:19 and gave the
ECO of release 1.4 (113 cells added, 26 removed, 247 nets rerouted) and the
carried netlist. SLVT share, floorplan, clock report, scan shift and
four-state reset passed with their fault twins; ``make eco-equivalence``
passed and its fault twin failed as it must. Sign-off's equiv check proved
every register, but the check failed on the open row that had been written
for its earlier miss::

    FAIL  equiv        6 of 7 items passed, 242 s
            fail pending/registers: nothing fails under the pending row md_lane_eco1:equiv:registers: remove the row
    SIGNOFF FAIL md_lane_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Commit 34218b3 removes that row, and ``make signoff-eco`` ran again in the
same clone:

``make eco`` (18:57:55 to 18:59:05) gave the same layout and carried netlist
again, the own checks and ``make eco-equivalence`` passed with their fault
twins as before, and the sign-off passed with the release bars::

    PASS  equiv        6 of 6 items passed, 303 s
            note: compared only with scan_en = 0
    PASS  frozen       6 of 6 items passed, 389 s
    PASS  mutants      2 of 2 items passed, 1196 s
    PASS  gatesim      24 of 24 items passed, 1282 s
    PASS  rtl          7 of 7 items passed, 1482 s
            note: not a full proof: 1514 of 76437 compare points rest on 20000 random cycles
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=81195 die_area_um2=34915
    cell_area_um2=16961 power_mw=66.677 setup_slack_ns=0.022747 hold_slack_ns=0.007813 exceptions=11
    SIGNOFF PASS md_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its hand-off views were read back with every check passing, and their fault
twins failed as they must.

``make eco-equivalence-sources`` ended undecided in both runs (at 1,416 s and
1,399 s of its 1800 s budget, no relation between the registers found), as
signoff/pending says (eco_equivalence_sources), so ``make signoff-eco`` fails
at its end. After the run, the same proof on the same netlists with a 5400 s
budget on eight threads, from the project's checkout, was undecided at
3,409 s in the same way.

Power-recovery derivative
-------------------------

Its own checks passed with their fault twins, the bench and the closed-group
X simulation passed 12 of 12, the strict X simulation 8 of 12 and the
gated-group proofs 33 of 41, as signoff/pending says. The ``tool:`` row was
tried again: sign-off's mutant proofs again ran under ``prlimit --cpu=20``
(51 proofs) and ``--cpu=33`` (10), and the same six mutants survived::

    FAIL  mutants      1 of 2 items passed, 1070 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL md_lane_lp (not signed off): 28 passed; failed: mutants

Not checked
-----------

The proofs tried before the run used the release 1.4 clone's netlists, which
are the same as this run's. The landing checks ran on a clean clone of
0f62afc with HOME empty (10 passed, 0 failed, 11 minutes); later commits
change the README and the run records only. The hand-off views were read back, not used in a
design.
