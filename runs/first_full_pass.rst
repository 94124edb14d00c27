First full pass
===============

The RTL of commit 6fc5d7d was taken from synthesis to GDS in one run
(``make synth floorplan place cts route final``, 6 threads) and the whole
sign-off command was run on the result (``signoff run signoff/md_lane.toml
-j 4``). The layout flow took under ten minutes and the sign-off run 68
minutes.

======================================= ================== =====================
figure                                  target             measured
======================================= ================== =====================
setup slack, func, SS / TT / FF (ps)    0 or more          25.8 / 125.9 / 169.2
hold slack, func, SS / TT / FF (ps)     0 or more          17.2 / 12.0 / 7.6
setup slack, shift, SS (ns)             0 or more          7.75
clock skew, clk (ps)                    30 at port regs    29.2 (port skew 12.0)
clock insertion, clk at SS (ps)                            246
clock-pin slew at TT (ps)               60                 25.7
static IR drop                          3% per rail        1.98% (13.9 mV)
power on the workload at TT (mW)                           67.3 (macros 40.6,
                                                           clock 7.2)
placed cells (no fill or taps)                             101,879
SLVT share of the final netlist         at most 32%        6.2%
utilization after routing               54% at start       65.3%
die (um)                                3:2                227.7 x 153.4
router markers                          0                  2 (M4 spacing)
DRC (flow's KLayout deck)               no new class       0 beyond stock
LVS                                     clean              7 of 7 items
equivalence to synthesis and RTL        proved             equiv 6/6, rtl 7/7
gate simulation, synthesized and final  every run passes   24 of 24
======================================= ================== =====================

Sign-off checks passed: lock, placement, size, grid, design, lvs, equiv,
parasitics, electrical, slack, corners, macros, bench, coverage (99.7% of
lines, 98.7% of branches), exceptions, constrained, clocks, power, ir, rtl,
gatesim, drc and goals. Not applicable: frozen, antenna (ASAP7 has no antenna
rules), rebuilt, levels and faults.

Failed in this run:

- ``structure``: six AHB-Lite inputs are unread by design (address bits 1 and
  0, hsize, htrans bit 0). They are now listed under ``[[allow]]`` with the
  reason, and a rerun of the check passed 7 of 7.
- ``sdc``: the configuration gave no budget for hresetn and the scan ports, no
  shift-mode budgets and no driver or load. The configuration now gives them
  from the interface specification, and an early run passed 21 of 21.
- ``crossings``: 1,704 crossings had no entry. The handshakes, the reset
  levels and the held data are now listed by scheme. A rerun left one item:
  ``rst_n`` is reported to reach clock-gate enables and synchronous resets
  without a flip-flop. The only such path is the test-mode bypass in
  reset_sync, which func mode holds off by case analysis; this is still open.
- ``routing``: two M4 spacing markers where wires meet the pins of u_pred and
  u_src1 (at 18.868, 44.184 and 18.868, 65.784 um). They are to be mended by
  an ECO on the routed database.
- ``mutants``: the mutant check reads the RTL with Yosys, and with no mutant
  on that reading fails 7 of the 12 runs. The same RTL passes every run when
  Verilator reads it, and both netlists pass every run in gate simulation,
  so the difference lies in how one construct is read. It is being traced.
- ``record``: runs/signoff.csv does not exist yet.

The clock tree and repair added about 16,000 buffers, most of them hold
buffers on scan and SRAM input paths, which is why the placed count is 20%
above the synthesized one. The equivalence checker did not decide on the
scan-stitched placed netlist within 2,169 s; sign-off's own equiv and rtl
checks passed on the final netlist.

The routed layout:

.. image:: ../doc/images/md_lane_routed.png

Rerun with the column gap
-------------------------

The same netlist was placed and routed again with a 0.48 um gap between the
stacked column SRAMs. The router then reported no marker, the flow's own
timing at the end read +19.6 ps worst setup slack, and sign-off's routing
check passed 7 of 7 on that layout. The other checks were not rerun on it.

Later findings
--------------

The undecided equivalence run above had compared a netlist and a reference of
two RTL versions: the placed netlist came from an older synthesis of the RTL
before commit 6fc5d7d, and the reference from 6fc5d7d itself (24,934 against
25,528 registers), so no proof could succeed. With both from one build the
placed and routed netlists are proved equal in about a minute (see the record
of the frozen pass). The two M4 markers were mended by the column gap, not by
an ECO. The mutant check's failing reading came from two part-selects written
at a run-time index (source_hold in md_lane, the submode record in mode_seq),
which are now written through fixed slices (commit 24096f7).
