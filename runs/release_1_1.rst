Release 1.1
===========

Release 1.1 is commit 0ab5d75: release 1.0 with the functional ECO of
runs/eco1.rst. Both were rebuilt from nothing and signed off in one command.

Run
---

================= ===========================================================
commit            0ab5d75 (Record the ECO layout's main figures in
                  runs/signoff.csv)
checkout          a fresh clone of that commit, placed beside the project's
                  checkout so that the locked limits are found, with no build
                  folder
command           ``make signoff``
started, ended    2026-12-25 02:25:40 UTC, 04:24:42 UTC
duration          119 min 2 s wall clock (914 min of user time)
result            exit 0; SIGNOFF PASS for signoff/md_lane.toml and for
                  signoff/md_lane_eco1.toml, both with the release bars and
                  the lock compared
================= ===========================================================

``make signoff`` ran ``make signoff-base`` and then ``make signoff-eco``.
The first is release 1.0's sign-off as in runs/release_1_0.rst: layout from
02:25:40 to 02:31:35, its own checks with their fault twins, the mutant
proofs, ``signoff run signoff/md_lane.toml --release`` and the hand-off
views. The second ran ``make eco`` from 03:34:16 to 03:36:16 (the patched
copy, its synthesis, the patch and the ECO stage to GDS), the patched
model's tests and cases, the own checks on the ECO layout, ``signoff run
signoff/md_lane_eco1.toml --release`` and the ECO's hand-off views.

Release 1.0 rebuilt
-------------------

``make layout`` still builds release 1.0: the final netlist of this run
(6_final.v) and its hand-off netlist are the release 1.0 layout's, byte for
byte (md5 dcde672a3e4d803b2acd4b7fc9f4cc49 and
81f303b0620b456899070354ebdf3868). Its sign-off::

    PASS  rtl          7 of 7 items passed, 2859 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS md_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO
-------

The patch and the ECO stage gave the same result as in runs/eco1.rst, the
patch file line for line::

    changed u_ahb_regs.data_phase$_SDFFE_PP0P_/D        (and five more, as in runs/eco1.rst)
    cells added 101, removed 22, nets added 101, input buffers 5
    eco summary: cells added 109, removed 22, resized 0, moved 0, nets rerouted 251

The stage's own count of 251 rerouted nets takes the nets that have wires in
the final database and are new or have a different wire length. Sign-off's
frozen figure of 278 (runs/eco1.rst) compares the start and final DEF files
and also counts the 22 nets that went with the swept gates and the nets
rewired at an unchanged length. In the two DEF files that sign-off read, 147
nets have changed wiring, 109 are new and 22 are gone, which is 278.

Own checks on the ECO layout, from the same run::

    PASS slvt_share_pct 6.4 (limit 32) of 99558 cells: L 93220, SL 6338
    check_floorplan: 0 failed
    PASS slow clk port registers 446, farthest -6.7 ps from the mean at u_reset_sync.u_sync.stage1$_DFF_P_/CLK (rst_n)
    PASS slow hclk port registers 632, farthest 9.6 ps from the mean at u_ahb_regs.lambda[7]$_SDFF_PP0_/CLK (hresetn)
    PASS chain 15 clock hclk length 636: 1063 bits checked, 0 mismatches   (16 of 16 chains)
    PASS ahb_hresp (hclk): known from 0.320 ns to the end, 0 as its window opens   (netlist; every control output alike)
    PASS ahb_hresp (hclk): known from 0.300 ns to the end, 0 as its window opens   (patched RTL)

The routed netlist's equivalence to the patched RTL ended proved, exit 0,
with scan_en held at 0. Each fault twin failed as it must (SLVT share, clock report, scan shift,
four-state reset). Its sign-off::

    PASS  frozen       6 of 6 items passed, 707 s
    PASS  equiv        6 of 6 items passed, 587 s
    PASS  mutants      2 of 2 items passed, 1970 s
    PASS  rtl          7 of 7 items passed, 2163 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=81339 die_area_um2=34915 core_area_um2=33287 cell_area_um2=16951 wire_length_um=6.1773e+05 power_mw=66.718 period_ns=1 setup_slack_ns=0.023448 hold_slack_ns=0.007568 timed_endpoints=1.0309e+05 exceptions=10 excepted_endpoints=4970 max_delays_ns=13
    SIGNOFF PASS md_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 30 checks that passed include frozen (pins, pin order, outline,
placement with the 22 listed removals, clock tree), equiv against the
patched RTL's synthesis and rtl against the patched RTL. report.json gives
``release: true`` and an empty ``not_run``. The mutants were drawn on the
patched design and the same five survive as in release 1.0, none of them in
the changed logic.

Figures from that run's report.json equal those of runs/eco1.rst, and the
ECO layout's final netlist is the one that runs/eco1.rst measured, byte for
byte, so its picture stands for this layout.

Hand-off views of the ECO layout
--------------------------------

``make handoff`` built and read back every view of the ECO layout in
build/handoff_eco1 of the clone::

    PASS labels: 458 LEF pins (2 supplies) labelled inside their shapes
    NOTE 1 inputs that the netlist leaves unconnected have only their pin shape: ahb_htrans[0]
    PASS compare: 5 clock-to-output arcs faster at the fast corner
    PASS func slow input slack 42.06 ps, sign-off's 42.75 ps (ms_pred_valid to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func slow output slack 103.15 ps, sign-off's 102.46 ps (u_ms_port.pred_ready_q$_SDFF_PP0_/QN to ms_pred_ready)
    PASS func fast input slack 162.02 ps, sign-off's 163.56 ps and -1.70 ps for the reference pin (ms_pred_valid to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func fast output slack 201.26 ps, sign-off's 199.73 ps and +1.70 ps for the reference pin (u_ms_port.pred_ready_q$_SDFF_PP0_/QN to ms_pred_ready)

and its fault twin failed on the renamed LEF pin and on the SDC with gaps.
As for release 1.0, port slack in mode shift is printed and not compared.
