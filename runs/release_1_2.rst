Release 1.2
===========

Release 1.2 is commit 4b545fa: release 1.0, the functional ECO of release
1.1, and the compact derivative of runs/compact.rst. All three were rebuilt
from nothing and signed off in one command.

Run
---

================= ===========================================================
commit            4b545fa (make signoff: the compact derivative beside
                  release 1.0 and the ECO, one sign-off run at a time)
checkout          a fresh clone of that commit, placed beside the project's
                  checkout so that the locked limits are found, with no build
                  folder
command           ``make signoff``
started, ended    2026-12-25 08:58:38 UTC, 11:32:33 UTC
duration          153 min 55 s wall clock (1314 min of user time)
result            exit 0; SIGNOFF PASS for signoff/md_lane.toml,
                  signoff/md_lane_eco1.toml and signoff/md_lane_compact.toml,
                  each with the release bars and the lock compared
================= ===========================================================

``make signoff`` synthesized the patched copy once, then ran ``make
signoff-base`` followed by ``make signoff-eco``, and beside them ``make
signoff-compact``, whose output went to build/signoff_compact.log and was
printed after. Each sign-off run took a lock, so only one ran at a time. The
compact layout ran from 08:58:54 to 09:03:55 and release 1.0's from 08:58:54
to 09:04:20; the compact derivative's sign-off went first, since its own
checks were done before release 1.0's mutant proofs.

A first run of commit 78bb798 ran the two sign-off runs side by side. The
machine ran out of its 47 GB while both were running, and the kernel killed
an OpenROAD process of 6.6 GB in the compact derivative's sign-off, so that
run was stopped at 08:57 and the lock was added.

Release 1.0 rebuilt
-------------------

``make layout`` still builds release 1.0: the final netlist of this run and
its hand-off netlist are the release 1.0 layout's, byte for byte (md5
dcde672a3e4d803b2acd4b7fc9f4cc49 and 81f303b0620b456899070354ebdf3868, as in
runs/release_1_1.rst). Its own checks, now with the floorplan check held to
the compact plan as its new fault twin, and the mutant proofs passed as
before. Its sign-off::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=81358 die_area_um2=34915 core_area_um2=33287 cell_area_um2=16944 wire_length_um=6.1682e+05 power_mw=66.717 period_ns=1 setup_slack_ns=0.023448 hold_slack_ns=0.00757 ...
    SIGNOFF PASS md_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off check of its SDC, which now allows for the distance between its
reference pin and sign-off's at SS as well, read::

    PASS func slow input slack 43.01 ps, sign-off's 42.17 ps and +0.84 ps for the reference pin (ms_pred_valid to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func slow output slack 102.20 ps, sign-off's 103.04 ps and -0.84 ps for the reference pin (u_ms_port.pred_ready_q$_SDFF_PP0_/QN to ms_pred_ready)

The ECO
-------

The patch and the ECO stage gave the same result as in runs/eco1.rst and
runs/release_1_1.rst (``make eco`` from 10:36:38 to 10:38:17, the patched
synthesis taken from the start of the run, unchanged)::

    changed u_ahb_regs.data_phase$_SDFFE_PP0P_/D        (and five more, as in runs/eco1.rst)
    cells added 101, removed 22, nets added 101, input buffers 5
    eco summary: cells added 109, removed 22, resized 0, moved 0, nets rerouted 251

Its own checks passed as in release 1.1 (SLVT share 6.4% of 99,558 cells,
floorplan and scan targets, clock report, scan shift on 16 of 16 chains,
four-state reset on the netlist and the patched RTL, equivalence of the
routed netlist to the patched RTL), each fault twin failing as it must. Its
sign-off::

    PASS  frozen       6 of 6 items passed, 718 s
    PASS  equiv        6 of 6 items passed, 650 s
    PASS  rtl          7 of 7 items passed, 2550 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=81339 die_area_um2=34915 core_area_um2=33287 cell_area_um2=16951 wire_length_um=6.1773e+05 power_mw=66.718 period_ns=1 setup_slack_ns=0.023448 hold_slack_ns=0.007568 ...
    SIGNOFF PASS md_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's hand-off views were built and read back in build/handoff_eco1::

    PASS labels: 458 LEF pins (2 supplies) labelled inside their shapes
    NOTE 1 inputs that the netlist leaves unconnected have only their pin shape: ahb_htrans[0]
    PASS compare: 5 clock-to-output arcs faster at the fast corner
    PASS func slow input slack 42.06 ps, sign-off's 42.75 ps and -0.69 ps for the reference pin (ms_pred_valid to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func slow output slack 103.15 ps, sign-off's 102.46 ps and +0.69 ps for the reference pin (u_ms_port.pred_ready_q$_SDFF_PP0_/QN to ms_pred_ready)

and its fault twin failed on the renamed LEF pin and on the SDC with gaps.

The compact derivative
----------------------

``make compact-layout`` rebuilt the compact layout of runs/compact.rst: its
final netlist is the one signed off there, byte for byte (md5
941971e6ccff59c1b51d43cc05ff739a). Own checks on it, from the same run::

    PASS slvt_share_pct 7.1 (limit 32) of 99516 cells: L 92499, SL 7017
    check_floorplan: 0 failed
    FAIL start_utilization: 64.3% at the floorplan                       (held to release 1.0's plan, as it must)
    FAIL outline_size: core 205.200 x 136.080 um, the plan's 223.344 149.040
    PASS slow clk port registers 446, farthest -10.6 ps from the mean at u_out_port.ec_data_q[104]$_DFF_P_/CLK (ec_data[104])
    PASS fast clk port registers 446, farthest -10.3 ps from the mean at u_out_port.ec_data_q[104]$_DFF_P_/CLK (ec_data[104])
    PASS chain 15 clock hclk length 636: 1063 bits checked, 0 mismatches   (16 of 16 chains)
    PASS ahb_hresp (hclk): known from 0.320 ns to the end, 0 as its window opens   (netlist; every control output alike)
    PASS ahb_hresp (hclk): known from 0.300 ns to the end, 0 as its window opens   (patched RTL)

The routed netlist's equivalence to the patched RTL ended proved, exit 0,
with scan_en held at 0. The misplaced-macro, SLVT, clock report and scan
shift twins failed as they must. Its sign-off::

    PASS  slack        36 of 36 items passed, 574 s
    PASS  lvs          7 of 7 items passed, 877 s
    PASS  routing      6 of 6 items passed, 1201 s
    PASS  drc          3 of 3 items passed, 1766 s
    PASS  ir           2 of 2 items passed, 1825 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=81339 die_area_um2=29417 core_area_um2=27924 cell_area_um2=16700 wire_length_um=5.8337e+05 power_mw=66.699 period_ns=1 setup_slack_ns=0.029981 hold_slack_ns=0.008027 ...
    SIGNOFF PASS md_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are the die area (at most 29,700 um2), the standard-cell area
(at most 16,951 um2) and the bench's two cycle counts. ``make handoff``
built and read back every view of the compact layout in
build/handoff_compact::

    PASS outline 209.520 x 140.400 um
    PASS labels: 458 LEF pins (2 supplies) labelled inside their shapes
    PASS metal under every shape of the 455 pins that the netlist connects
    NOTE 1 inputs that the netlist leaves unconnected have only their pin shape: ahb_htrans[0]
    PASS compare: 5 clock-to-output arcs faster at the fast corner
    PASS func slow input slack 39.71 ps, sign-off's 38.01 ps and +1.70 ps for the reference pin (fs_ready to u_out_port.fs_free_q[4]$_SDFF_PP1_/D)
    PASS func slow output slack 130.77 ps, sign-off's 132.46 ps and -1.70 ps for the reference pin (u_ms_port.src_ready_q$_SDFF_PP0_/QN to ms_src_ready)
    PASS func fast input slack 165.15 ps, sign-off's 161.77 ps and +3.37 ps for the reference pin (ms_pred_valid to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func fast output slack 219.11 ps, sign-off's 222.49 ps and -3.37 ps for the reference pin (u_ms_port.src_ready_q$_SDFF_PP0_/QN to ms_src_ready)

and its fault twin failed on the renamed LEF pin and on the SDC with gaps.
The reset check's fault twin does not depend on a layout and ran once, in
release 1.0's part.
