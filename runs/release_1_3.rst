Release 1.3
===========

Release 1.3 is commit 6fd8622: releases 1.0, 1.1 and 1.2 as before, and the
power-recovery derivative of runs/power.rst beside them. All four were
rebuilt from nothing in one command. Releases 1.0, 1.1 and 1.2 ended in
SIGNOFF PASS with the release bars; the derivative ended in SIGNOFF FAIL on
its mutant draw alone, which stands open in signoff/pending, so the
derivative is not signed off.

Run
---

================= ===========================================================
commit            6fd8622 (the gated-group proofs with the start-tie fix and
                  the Y2 unit's no-reset assumption; the mutant row as a
                  ``tool:`` row)
checkout          a fresh clone of that commit, placed beside the project's
                  checkout so that the locked limits are found, with no build
                  folder
command           ``make signoff``
started, ended    2026-12-25 20:33:40 UTC, 23:40:07 UTC
duration          186 min 27 s wall clock (1968 min of user time); 17.3 GB
                  the largest process
result            exit 2, from the derivative alone; SIGNOFF PASS for
                  signoff/md_lane.toml, signoff/md_lane_eco1.toml and
                  signoff/md_lane_compact.toml, each with the release bars and
                  the lock compared; SIGNOFF FAIL for signoff/md_lane_lp.toml
                  (28 passed, mutants failed)
================= ===========================================================

``make signoff`` synthesized the patched and the power-patched copies once,
then ran ``make signoff-base`` followed by ``make signoff-eco``, and beside
them ``make signoff-compact`` and ``make signoff-lp``, whose output went to
build/signoff_compact.log and build/signoff_lp.log and was printed after.
Each sign-off run took a lock, so only one ran at a time. The three layouts
ran side by side, from 20:34:28 to 20:39:52 (release 1.0), 20:39:23 (compact)
and 20:39:35 (power recovery). The sign-off runs went in the order compact,
release 1.0, power recovery, ECO.

Release 1.0 rebuilt
-------------------

The final netlist and the hand-off netlist are release 1.0's, byte for byte
(md5 dcde672a3e4d803b2acd4b7fc9f4cc49 and 81f303b0620b456899070354ebdf3868).
Its own checks and the mutant proofs passed, and each fault twin failed as it
must. Its sign-off::

    PASS  rtl          7 of 7 items passed, 2378 s
    PASS  gatesim      24 of 24 items passed, 2512 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=81358 die_area_um2=34915 core_area_um2=33287 cell_area_um2=16944 wire_length_um=6.1682e+05 power_mw=66.717 period_ns=1 setup_slack_ns=0.023448 hold_slack_ns=0.00757 ...
    SIGNOFF PASS md_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO
-------

The patch and the ECO stage gave the result of runs/eco1.rst (``make eco``
from 22:18:18 to 22:20:59)::

    cells added 101, removed 22, nets added 101, input buffers 5
    eco summary: cells added 109, removed 22, resized 0, moved 0, nets rerouted 251

Its own checks passed as in release 1.1 and each fault twin failed as it
must. Its sign-off::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=81339 die_area_um2=34915 core_area_um2=33287 cell_area_um2=16951 wire_length_um=6.1773e+05 power_mw=66.718 period_ns=1 setup_slack_ns=0.023448 hold_slack_ns=0.007568 ...
    SIGNOFF PASS md_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each of the four hand-off builds read its views back, and each hand-off
fault twin failed on the renamed LEF pin (``FAIL labels: 1 of 458 LEF pins
without a label of their name inside their shape: ec_lst``).

The compact derivative
----------------------

The final netlist is the compact layout of runs/compact.rst, byte for byte
(md5 941971e6ccff59c1b51d43cc05ff739a). Its own checks passed with their
fault twins failing, and its sign-off::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=81339 die_area_um2=29417 core_area_um2=27924 cell_area_um2=16700 wire_length_um=5.8337e+05 power_mw=66.699 period_ns=1 setup_slack_ns=0.029981 hold_slack_ns=0.008027 ...
    SIGNOFF PASS md_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The power-recovery derivative
-----------------------------

``make lp-layout`` rebuilt the final layout of runs/power.rst: the final
netlist is the one signed off there, byte for byte (md5
ae6ad6e0dc6b62d9ce651ea91d395b46). Its own checks, from the same run::

    PASS slvt_share_pct 5.1 (limit 32) of 100291 cells: L 95216, SL 5075
    check_floorplan: 0 failed
    PASS slow clk port registers 446, farthest 10.7 ps from the mean at u_out_port.ec_data_q[115]$_DFF_P_/CLK (ec_data[115])
    PASS fast clk port registers 446, farthest 8.4 ps from the mean at u_out_port.ec_data_q[115]$_DFF_P_/CLK (ec_data[115])
    PASS chain 15 clock hclk length 636: 1064 bits checked, 0 mismatches   (16 of 16 chains)
    PASS irq (hclk): known from 0.300 ns to the end, 0 as its window opens   (power-patched RTL; every control output alike)
    Verdict: EQUIVALENT (exit 0)                                           (routed netlist against the power-patched RTL, scan_en held at 0)

and every fault twin failed as it must. The bench passed 12 of 12 runs on the
power-patched RTL, the closed-group X simulation 12 of 12 (its two twins
failing), and the strict X simulation that forces the read registers too
failed 4 of 12, as signoff/pending lists. The gated-group proofs::

    32 passed, 9 failed

are one fewer than runs/power.rst gives: quant_stage4, proved by induction
there, was left undecided here (9 of 22 frames in 906 s), because its
correspondence pass ran out of its 600 s of wall time beside three sign-off
runs. The proofs have since taken CPU-time limits (commit e868e5e), and run
again on a loaded machine quant_stage4 is proved by induction in 633 s. The
other eight are the undecided groups of signoff/pending, y2_serial and
y2_final among them with no counterexample now.

Its sign-off::

    PASS  power        4 of 4 items passed, 2386 s
    FAIL  mutants      1 of 2 items passed, 2124 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see build/signoff/md_lane_lp/mutants/mutants.csv [open: tool: ...]
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=80529 die_area_um2=29417 core_area_um2=27924 cell_area_um2=16729 wire_length_um=5.906e+05 power_mw=40.67 period_ns=1 setup_slack_ns=0.023715 hold_slack_ns=0.007575 ...
    SIGNOFF FAIL md_lane_lp (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` nothing may be open, so the mutant row of signoff/pending
makes the verdict FAIL where a run without it gives OPEN. The draw is the
same 30 as in runs ``lp_mut2`` and ``lp_mut_p10``, with the same survivors;
the proofs that would replace the two enable mutants ran under
``prlimit --cpu=20`` again (51 proofs at 20 s, 10 spread runs at 33 s, as at
patience 10). The five goals, power_mw at most 45 among them, were met. The
power breakdown from this run's instances.tsv::

    macros (analysis power added)                 18.00
    macros (Liberty)                         8     2.98
    flops, free clock                     5217     6.42
    flops, gate clock                    19943     4.31
    clock gates                            293     0.14
    clock buffers and inverters           1472     5.09
    the rest                             73366     3.73
    total                               185917    40.67

``make handoff`` built and read back every view in build/handoff_lp::

    PASS outline 209.520 x 140.400 um
    PASS labels: 458 LEF pins (2 supplies) labelled inside their shapes
    PASS compare: 5 clock-to-output arcs faster at the fast corner
    PASS func slow input slack 32.43 ps, sign-off's 32.27 ps and +0.17 ps for the reference pin (ms_pred_header to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func slow output slack 120.82 ps, sign-off's 120.99 ps and -0.17 ps for the reference pin (u_out_port.ec_data_q[69]$_DFF_P_/QN to ec_data[69])
    PASS func fast input slack 165.05 ps, sign-off's 165.54 ps and -0.49 ps for the reference pin (ms_pred_header to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func fast output slack 240.14 ps, sign-off's 239.65 ps and +0.49 ps for the reference pin (u_ms_port.src_ready_q$_SDFF_PP0_/QN to ms_src_ready)

and its fault twin failed on the renamed LEF pin. ``make signoff-lp`` then
ended with an error, since the sign-off run's status was not 0, and so did
``make signoff``.

What this release leaves open
-----------------------------

The derivative is not signed off. Its mutant check is the one failed check,
and its row in signoff/pending starts with ``tool:``: sign-off cut off the
two proofs that would replace the enable mutants, at 20 s of CPU whatever
the patience. The testbench is locked, so no better test can answer the lost
reset in u_recon_path.u_inverse_valid either. The other open items of the
derivative (the strict X simulation, eight undecided gated groups, one gcell
edge over capacity after global route) are listed in signoff/pending and the
README.
