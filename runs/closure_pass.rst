Closure pass
============

The frozen RTL (commit 0f37fc8) was laid out again by ``make layout`` with
the flow's wire estimates taken from the kit's extraction rules (the closure
layout, 4 threads, 3 minutes 37 seconds), and the whole sign-off command
was run on it in the project's checkout with ``--record`` (default threads,
32 minutes 37 seconds). The locked limits, now with the frozen outline as
``die_area_um2``, were compared. The testbench ran with the loop monitor in
the project's own runs, and sign-off's own build took recon_gap_cycles from
PERF_RECON, as the interface specification describes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 461 s
    PASS  routing      6 of 6 items passed, 1118 s
    PASS  mutants      2 of 2 items passed, 1468 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS md_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

The goals read ``bench_cycles_per_mb`` 1218 (at most 1900),
``bench_recon_gap_cycles`` 26 (at most 32) and ``die_area_um2`` 34915 (at
most 34915).

======================================= ================== ============= =============
figure                                  target             frozen pass   closure pass
======================================= ================== ============= =============
setup slack, func, SS / TT / FF (ps)    0 or more          39.2 / 129.7  23.4 / 121.6
                                                           / 168.7       / 163.7
hold slack, func, SS / TT / FF (ps)     0 or more          11.9 / 6.2    19.0 / 12.6
                                                           / 4.7         / 7.6
hold buffers inserted by the flow                          1,918         1,579
clock skew, clk (ps)                                       25.3          22.7
port registers from the mean (ps)       30                 11.4          7.5
clock-pin slew at TT (ps)               60                 30.0          35.0
static IR drop                          3% per rail        1.98%         1.98%
power on the workload at TT (mW)                           67.2          66.7
placed cells (no fill or taps)                             101,476       99,471
SLVT share of the final netlist         at most 32%        7.2%          6.4%
utilization after routing                                  65.1%         64.5%
die area (um2)                          34,915             34,914.6      34,914.6
router markers and DRC                  0                  0             0
coverage, lines / branches              90%                99.7 / 98.9%  99.7 / 98.9%
mutants, main / control                 85% / 70%          27/30, 18/20  27/30, 18/20
======================================= ================== ============= =============

Setup fell because the setup repair no longer works against an estimate
that was 10 to 22 ps too pessimistic; the setup margin of the flow was not
changed (runs/hold_correlation.rst).

Own checks on the same layout
-----------------------------

::

    PASS slvt_share_pct 6.4 (limit 32) of 99471 cells: L 93133, SL 6338
    check_floorplan: 0 failed
    PASS slow clk port registers 446, farthest -6.7 ps from the mean
    PASS slow hclk port registers 632, farthest 9.6 ps from the mean
    PASS fast clk port registers 446, farthest -6.9 ps from the mean
    PASS fast hclk port registers 632, farthest -4.1 ps from the mean
    PASS chain 0 clock clk length 1633: 66 bits checked, 0 mismatches
    PASS chain 15 clock hclk length 636: 1063 bits checked, 0 mismatches

All 16 chains passed the scan shift. The four-state reset simulation printed
19 PASS lines and no FAIL, on the netlist and on the RTL, so no control
output was unknown after reset. ``make equivalence-final`` proved the routed
netlist equal to the RTL with scan_en held at 0 in 48 seconds.

Each fault twin failed as it must: the SLVT share on tests/cases/slvt_heavy.v
(75.0%), the clock report with one port register's clock delayed (84.5 ps
from the mean), the scan shift with chain 7 one flop short (29 mismatches)
and the four-state reset with ec_valid's reset tied off.

The hand-off views were built from this layout and read back
(``make handoff``, its SDC held to this run's timing folder). The LEF, the
Liberty views and the SDC's read-back passed, but the SDC's port slack
missed the 1 ps bound::

    PASS func slow unmatched: no warning in md_lane.func.sdc
    PASS func slow ports: 203 inputs and 249 outputs with delays, clocks clk hclk, held by case analysis scan_en test_mode
    FAIL func slow input slack 43.58 ps, sign-off's 42.17 ps (ms_pred_valid to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    FAIL func slow output slack 101.62 ps, sign-off's 103.04 ps (u_ms_port.pred_ready_q$_SDFF_PP0_/QN to ms_pred_ready)

The hand-off SDC took the register nearest the mean arrival of both corners
together as its reference pin, while sign-off picks one per corner. On the
frozen-pass layout this gave 0.79 ps, here 1.42 ps.

The SDC step now picks the pin at SS alone, and the check at FF allows for
that pin's distance from the FF mean, which it measures in the same session.
``make handoff handoff-fault`` on this layout then passed, and the fault
twin failed as it must::

    PASS func slow input slack 43.01 ps, sign-off's 42.17 ps (ms_pred_valid to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func slow output slack 102.20 ps, sign-off's 103.04 ps (u_ms_port.pred_ready_q$_SDFF_PP0_/QN to ms_pred_ready)
    NOTE func fast reference clk u_out_port.ec_storage[2].entry_value[60]$_DFF_P_/CLK 140.24 ps, mean 142.10 ps
    NOTE func fast reference hclk u_ahb_regs.staging[5][27]$_DFFE_PP_/CLK 77.17 ps, mean 74.95 ps
    PASS func fast input slack 166.22 ps, sign-off's 163.71 ps and +1.87 ps for the reference pin (ms_pred_valid to u_ms_port.pred_ready_q$_SDFF_PP0_/D)
    PASS func fast output slack 197.07 ps, sign-off's 199.58 ps and -1.87 ps for the reference pin (u_ms_port.pred_ready_q$_SDFF_PP0_/QN to ms_pred_ready)
    FAIL func slow unmatched: 2 warnings: {Warning 366: md_lane.func.gaps.sdc line 39, port 'fs_redy' not found.} ...
    FAIL func slow ports: 4 without a delay: {output ec_last -min} {output ec_last -max} {input fs_ready -min} {input fs_ready -max}

Not run on this layout: the release rebuild from a clean checkout.
