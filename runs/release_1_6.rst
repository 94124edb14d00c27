Release 1.6
===========

Release 1.6 is commit 54eafed. It is the design of release 1.5 with
HREADYOUT held high and HRESP low from the first ``hclk`` edge that sees
``hresetn`` low (runs/bus_reset.rst), in all four configurations. Each was
laid out again from the changed RTL, the ECO on the new release 1.0 layout.
Release 1.0's design, the ECO and the compact derivative ended in SIGNOFF
PASS with the release bars. The power-recovery derivative ended in SIGNOFF
FAIL on its mutant draw alone, as in releases 1.3 to 1.5, and is not signed
off.

Run
---

================= ===========================================================
commit            54eafed
checkout          a fresh clone of 54eafed, placed beside the project's
                  checkout so that the locked limits are found, with no build
                  folder
command           ``make signoff``
started, ended    2026-12-26 23:37:24 UTC to 2026-12-27 01:12:23 UTC
result            exit 2: the power-recovery derivative failed its sign-off,
                  and ``make signoff-eco`` failed at its end on the undecided
                  proof of the patched sources, after its sign-off passed and
                  its hand-off views were read back.
                  SIGNOFF PASS for signoff/md_lane.toml,
                  signoff/md_lane_eco1.toml and signoff/md_lane_compact.toml;
                  SIGNOFF FAIL for signoff/md_lane_lp.toml (28 passed,
                  mutants failed)
================= ===========================================================

The three layouts took 23:37:46 to 23:40:03 side by side, and their final
netlists are byte for byte those of the layouts in runs/bus_reset.rst, so
every sign-off figure is the one recorded there.
Sign-off's bench check ran the testbench with its new reset checks in
Verilator and passed 16 of 16 items in each configuration.

Release 1.0's design and the compact derivative
-----------------------------------------------

Their own checks passed and each fault twin failed as it must. With release
1.0's design the routed netlist was proved equal to the RTL, and the mutant
proofs and the reset proofs ran too and passed. Both sign-offs passed with
the release bars::

    PASS  crossings    12 of 12 items passed, 316 s
            note: listed with a reason, and not verified: other/hresetn, other/hresetn#2
    PASS  mutants      2 of 2 items passed, 1121 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS md_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS md_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their hand-off views were read back with every check passing, and the fault
twins failed as they must.

The ECO
-------

``make eco`` took 00:29:53 to 00:31:21. It found the same six changed
registers of ahb_regs as before, added 107 cells (102 of the new cones and
five input buffers), swept 25 and moved or resized none. The carried netlist
(build/eco/reference) has 81,185 cells. SLVT share, floorplan, clock report,
scan shift and four-state reset passed with their fault twins, and ``make
eco-equivalence`` passed while its fault twin failed as it must. The
sign-off passed with the release bars::

    PASS  equiv        6 of 6 items passed, 327 s
    PASS  frozen       6 of 6 items passed, 396 s
            note: placement: frozen.except allows 25 changes
    PASS  rtl          7 of 7 items passed, 1283 s
            note: not a full proof: 1523 of 76440 compare points rest on 20000 random cycles
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS md_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off counted 271 rerouted nets, under the plan's 400. Its hand-off
views were read back with every check passing, and their fault twins failed
as they must. ``make eco-equivalence-sources`` ended undecided at 1,420 s of
its 1800 s budget, with no relation between the registers found, as
signoff/pending says (eco_equivalence_sources), so ``make signoff-eco``
fails at its end.

Power-recovery derivative
-------------------------

Its own checks passed with their fault twins, the bench and the closed-group
X simulation passed 12 of 12, the strict X simulation 8 of 12 and the
gated-group proofs 33 of 41, as signoff/pending says. The ``tool:`` row was
tried again: sign-off's mutant proofs again ran under ``prlimit --cpu=20``
(51 proofs) and ``--cpu=33`` (10), and the same six mutants survived::

    FAIL  mutants      1 of 2 items passed, 1118 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL md_lane_lp (not signed off): 28 passed; failed: mutants

Not checked
-----------

The landing checks ran on a clean clone of 58f270c with HOME empty (10
passed, 0 failed, 11 minutes); the commit after it adds runs/signoff.csv and
the routed picture, and later commits change only the README, the run
records and the wording of an open row. The hand-off views were read back,
not used in a design.
