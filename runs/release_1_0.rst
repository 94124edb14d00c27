Release 1.0
===========

Release 1.0 is commit bafdcda, rebuilt from nothing and signed off in one
command.

Run
---

================= ===========================================================
commit            bafdcda (tools: make handoff reads the GDS back, and
                  handoff-fault shows that check failing)
checkout          a fresh clone of that commit, placed beside the project's
                  checkout so that the locked limits are found, with no build
                  folder
command           ``make signoff``
started, ended    2026-12-24 19:43:25 UTC, 20:53:00 UTC
duration          69 min 35 s wall clock (506 min of user time)
result            exit 0; SIGNOFF PASS with the release bars and the lock
                  compared
================= ===========================================================

``make signoff`` ran, in this order: synthesis and every layout stage to GDS
(``make layout``), the SLVT share and its fault twin, the floorplan and scan
targets, the clock-tree report with its fault twin, scan shift with its fault
twin, the four-state reset with its fault twin, the routed netlist's
equivalence, the mutant proofs' fault runs and the mutant proofs, the full
``signoff run --release``, and the hand-off views with their fault twin.

Synthesis gave 81,358 cells with 25,138 registers, as in the closure pass.
The hand-off netlist written from this layout is byte for byte the one of
the closure-pass layout, so the layout picture in doc/images, drawn from
that layout, stands for this one and was not drawn again.

Sign-off
--------

The summary lines of the full run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 705 s
    PASS  lvs          7 of 7 items passed, 1137 s
    PASS  routing      6 of 6 items passed, 1608 s
    PASS  clocks       16 of 16 items passed, 1948 s
    PASS  drc          3 of 3 items passed, 2139 s
    PASS  mutants      2 of 2 items passed, 2174 s
    PASS  ir           2 of 2 items passed, 2237 s
    PASS  rtl          7 of 7 items passed, 2827 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=1218 bench_recon_gap_cycles=26 synth_cells=81358 die_area_um2=34915 core_area_um2=33287 cell_area_um2=16944 wire_length_um=6.1682e+05 power_mw=66.717 period_ns=1 setup_slack_ns=0.023448 hold_slack_ns=0.00757 timed_endpoints=1.0309e+05 exceptions=10 excepted_endpoints=4970 max_delays_ns=13
    SIGNOFF PASS md_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29 checks that passed: lock, placement, size, design, structure, grid,
bench, coverage, macros, equiv, crossings, electrical, parasitics, corners,
slack, lvs, routing, power, exceptions, clocks, constrained, sdc, gatesim,
drc, mutants, ir, rtl, goals and record. report.json gives ``release: true``
and an empty ``not_run``.

Figures from the run's report.json:

================================ ================================================
figure                           value
================================ ================================================
setup slack, func, SS / TT / FF  +23.4 / +121.6 / +163.7 ps
hold slack, func, SS / TT / FF   +19.0 / +12.6 / +7.6 ps
setup slack, shift, SS           +7,694.9 ps (100 MHz)
port skew, clock skew            7.5 ps, 22.7 ps
clock slew                       35.0 ps
IR drop                          1.98% (13.9 mV)
power                            66.7 mW, 40.6 mW of it the SRAM macros'
                                 Liberty figures
placed cells, utilization        99,471, 64.5%
coverage                         99.7% of lines, 98.9% of branches
mutants                          90% of the main draw (27 of 30), 90% of the
                                 control draw (18 of 20)
routing, DRC                     0 router violations, 0 judged DRC markers
================================ ================================================

These equal the closure pass's figures in runs/signoff.csv. The run was
made without ``--record``, so that file was not rewritten.

Own checks
----------

Lines from the same ``make signoff``::

    PASS slvt_share_pct 6.4 (limit 32) of 99471 cells: L 93133, SL 6338
    FAIL slvt_share_pct 75.0 (limit 32) of 4 cells: L 1, SL 3                        (fault twin)
    PASS outline_aspect ... PASS scan_clocks                                            (23 floorplan and scan targets)
    FAIL slow clk port registers 446, farthest 84.5 ps from the mean at u_out_port.ec_valid_q$_DFF_P_/CLK (ec_valid), over 30.0 ps   (fault twin)
    PASS slow clk port registers 446, farthest -6.7 ps from the mean at u_reset_sync.u_sync.stage1$_DFF_P_/CLK (rst_n)
    PASS slow hclk port registers 632, farthest 9.6 ps from the mean at u_ahb_regs.lambda[7]$_SDFF_PP0_/CLK (hresetn)
    PASS fast clk port registers 446, farthest -6.9 ps from the mean at u_out_port.ec_data_q[86]$_DFF_P_/CLK (ec_data[86])
    PASS fast hclk port registers 632, farthest -4.1 ps from the mean at u_ahb_regs.dequant_reg[1].value[10]$_SDFF_PP0_/CLK (hresetn)
    FAIL chain 7 clock clk length 1633: 66 bits checked, 29 mismatches, first at shift 1633 (scan_out x)   (fault twin)
    PASS chain 0 clock clk length 1633: 66 bits checked, 0 mismatches
    ...                                                                                 (chains 1 to 14 alike)
    PASS chain 15 clock hclk length 636: 1063 bits checked, 0 mismatches
    FAIL ec_valid (clk): unknown from 0.001 ns to the end (1 bits), inside its window ...   (fault twin)
    PASS ec_valid (clk): known from 2.520 ns to the end, 0 as its window opens        (final netlist; every control output alike)
    PASS ec_valid (clk): known from 2.500 ns to the end, 0 as its window opens        (RTL; every control output alike)
    m099_fault_m095              FAILED   expected FAILED   as expected        19 s
    m105_fault_m003              FAILED   expected FAILED   as expected        18 s
    c105_fault_request_mode      FAILED   expected FAILED   as expected        15 s
    m099_loop_active             PROVED   expected PROVED   as expected        17 s
    m105_row_reset               PROVED   expected PROVED   as expected        15 s
    c105_intra_pred_row          PROVED   expected PROVED   as expected        17 s
    c105_rate_est_top            PROVED   expected PROVED   as expected        74 s

The routed netlist's equivalence (``make equivalence-final``) ended proved,
exit 0, with scan_en held at 0.

Hand-off views
--------------

``make handoff`` built GDS, LEF, Liberty at SS and FF, netlist, SPEF and the
SDC of each mode in build/handoff of the clone, and read each back::

    PASS outline 227.664 x 153.360 um
    PASS labels: 458 LEF pins (2 supplies) labelled inside their shapes
    PASS metal under every shape of the 450 pins that the netlist connects
    NOTE 6 inputs that the netlist leaves unconnected have only their pin shape: ahb_haddr[0] ahb_haddr[1] ahb_hsize[0] ahb_hsize[1] ahb_hsize[2] ahb_htrans[0]
    PASS black boxes: fakeram7_128x64 fakeram7_64x256 fakeram_256x64 have no layout, as expected
    PASS lef_size 227.664 x 153.36 um                                  (slow and fast)
    PASS lef_pins 456 signal pins on their edges and layers            (slow and fast)
    PASS compare: 5 clock-to-output arcs faster at the fast corner
    PASS func slow unmatched: no warning in md_lane.func.sdc
    PASS func slow ports: 203 inputs and 249 outputs with delays, clocks clk hclk, held by case analysis scan_en test_mode
    PASS func slow input slack 43.01 ps, sign-off's 42.17 ps (ms_pred_valid to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func slow output slack 102.20 ps, sign-off's 103.04 ps (u_ms_port.pred_ready_q$_SDFF_PP0_/QN to ms_pred_ready)
    PASS func fast input slack 166.22 ps, sign-off's 163.71 ps and +1.87 ps for the reference pin (ms_pred_valid to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func fast output slack 197.07 ps, sign-off's 199.58 ps and -1.87 ps for the reference pin (u_ms_port.pred_ready_q$_SDFF_PP0_/QN to ms_pred_ready)
    PASS shift slow unmatched: no warning in md_lane.shift.sdc          (and shift fast)
    NOTE shift slow input slack 8572.17 ps, sign-off's 7762.50 ps (ahb_haddr[9] to u_ahb_regs.hrdata_q[6]$_SDFF_PP0_/D), not compared
    NOTE shift slow output slack 7771.76 ps, sign-off's 7694.89 ps (u_ahb_regs.staging[5][19]$_DFFE_PP_/QN to scan_out[15]), not compared
    FAIL labels: 1 of 458 LEF pins without a label of their name inside their shape: ec_lst   (fault twin)
    FAIL func slow unmatched: 2 warnings: {Warning 366: md_lane.func.gaps.sdc line 39, port 'fs_redy' not found.} ...   (fault twin)
    FAIL func slow ports: 4 without a delay: {output ec_last -min} {output ec_last -max} {input fs_ready -min} {input fs_ready -max}   (fault twin)

Not run or not judged
---------------------

- ``make mutant-proofs-open``: the proofs of mutants 4 and 5 do not close
  and mutant 23 has none (runs/mutant_proofs.rst); they stay open.
- Port slack of mode shift under the hand-off SDC is printed, not compared:
  a plain timer with the kit's clock-gate views loses the clock behind every
  clock gate while scan_en is held high.
- Sign-off found nothing to judge in frozen, antenna, rebuilt, levels and
  faults (N/A with its reasons above).
- Paths through the SRAM macros rest on their typical timing views, and
  their power on their Liberty figures.
- The landing checks (``bash .ci/run``) were run on a clean clone of
  ce6421f, the commit before the GDS read-back: 6 passed, 0 failed, in 18.6
  minutes. They do not build a layout.
