Frozen pass
===========

The RTL of commit 0f37fc8 (the frozen RTL with the scan fix below) was taken
from synthesis to GDS by ``make layout`` (4 threads, 4 minutes 20 seconds)
with the frozen outline, and the whole sign-off command was run on it with
``--record`` (``-j 4``, 82 minutes). The project's own checks ran on the same
layout.

======================================= ================== =====================
figure                                  target             measured
======================================= ================== =====================
setup slack, func, SS / TT / FF (ps)    0 or more          39.2 / 129.7 / 168.7
hold slack, func, SS / TT / FF (ps)     0 or more          11.9 / 6.2 / 4.7
setup slack, shift, SS (ns)             0 or more          7.64
clock skew, clk (ps)                                       25.3
port registers from the mean arrival    30                 11.4 (sign-off);
(ps)                                                       12.4 SS, 9.1 FF (own)
clock insertion, clk, mean at SS (ps)                      258 (sign-off);
                                                           278 (own, late derate)
clock-pin slew (ps)                                        30.0
static IR drop                          3% per rail        1.98% (13.9 mV)
power on the workload at TT (mW)                           67.2 (macros 40.6,
                                                           clock 7.1)
synthesized cells                       100,000 ceiling    81,358
placed cells (no fill or taps)                             101,476
SLVT share of the final netlist         at most 32%        7.2%
utilization after routing               54% at start       65.1%
die (um)                                3:2, frozen        227.664 x 153.360
router markers                          0                  0
DRC (flow's KLayout deck)               no new class       0 beyond stock
LVS                                     clean              7 of 7 items
equivalence, sign-off                   proved             equiv 6/6, rtl 7/7
equivalence of the routed netlist       proved             1,773 of 1,773
                                                           points, 60 s
scan shift, 16 chains                   every bit          16 of 16 chains
four-state reset                        no unknown         9 of 9 control
                                        control output     outputs, netlist and
                                                           RTL
coverage, lines / branches              90%                99.7% / 98.9%
mutants, main / control draw            85% / 70%          25 of 30 / 17 of 20
======================================= ================== =====================

Sign-off passed 27 checks, among them crossings (8 of 8) and routing (6 of 6),
which had failed in the first pass. Mutants stayed open, and record failed
only because its pending row was still listed although the run wrote
runs/signoff.csv. Not applicable: frozen, antenna (ASAP7 has no antenna
rules), rebuilt, levels and faults.

Changes since the first pass
----------------------------

- The crossings check had reported ``rst_n`` reaching 916 clock-gate
  enables. Synthesis had folded the test-mode reset bypass into an OA222 with
  a consensus term (``rst_n | core_delay``), so timing analysis with
  ``test_mode`` held at 0 still saw a path. Each bypass is now one kept AO22
  cell (reset_mux), and the only path left from ``rst_n`` ends on the
  synchronizer's first stage.
- The scan shift simulation, moved from Icarus to the project's simulator,
  failed chains 0 to 6 at flops behind intra_pred's eight clock gates, whose
  test enable was tied low (layout of the RTL before the fix)::

      FAIL clock gate u_intra_pred.u_gate_bottom.u_cell: test enable from
        TIELOx1_ASAP7_75t_L u_intra_pred.u_gate_bottom.u_cell_24 pin L, not scan_en
      FAIL chain 0 clock clk length 1633: 66 bits checked, 66 mismatches,
        first at shift 1633 (scan_out x)
      FAIL chain 0 after the shift: 1563 flops unknown and 0 wrong of 1633,
        first at position 70 u_intra_pred.bottom_row[12]$_DFF_P_ (x)

  The gates now take ``scan_en``, and every chain shifts every checked bit.
  This was the RTL change after freeze.
- The outline is frozen at 223.344 x 149.040 um of core.

Own checks on this layout
-------------------------

``make clock-report``::

    slow clk sinks 24510 insertion min 226.2 mean 278.1 max 291.5 spread 65.2 ps
    PASS slow clk port registers 446, farthest -12.4 ps from the mean
    PASS slow hclk port registers 632, farthest 8.2 ps from the mean
    PASS fast clk port registers 446, farthest -9.1 ps from the mean

``make reset-four-state`` held rst_n for 16 clk edges and hresetn for 8 hclk
edges from an unknown start. Every clk control output was known from 2.52 ns
and every hclk one from 0.32 ns, and each was 0, or 1 for ahb_hreadyout, when
its window opened. With both resets held for one edge only, the entropy-coder
and frame-store valids were still unknown in the window, while two clk edges
and one hclk edge sufficed, against the 16 and 8 that the integration notes
require.

The hand-off views were built and read back (``make handoff``), and
the routed-netlist equivalence target (now ``make equivalence-final``)
proved the routed netlist equal to the RTL with
scan_en held at 0.

Tests after the run
-------------------

The mutant check caught 25 of 30 in the main draw of this run. The resets run
then gained a sweep of rst_n over START and a test-mode check, and the wide
and minimal cases were rebuilt: the wide case has two rows at q index 40,
whose second row reads context flags that the first left set, and the
minimal case has a residual that quantizes to a level of 34 at zigzag
position 5. Each case was first seen to change the reference model's output
under an emulation of its mutant. A sign-off run of bench and mutants on the
same layout then caught 27 of 30 in the main draw and 18 of 20 in the
control draw, and every run still passes.

Five survivors remain. For each, reading the RTL around it found no effect
at the ports, so they are kept as a known weakness of the draw rather than
of the tests. This rests on that reading, not on a proof:

============================ ================================================
mutant                       why the ports do not show it
============================ ================================================
inv_xform.v:206, reset term  the register behind that gate has no reset and
of a phase gate's enable     is read one cycle after it is loaded, so an
                             edge during reset writes nothing that is read
cfg_shadow.v:296, START      the register file's BUSY already holds for the
check in the busy level      whole check window, and clears early only on
                             hresetn, whose minimum length outlasts the
                             window and the synchronizers
sram_256x64.v:39, read done  u_pred's read data is used only in the cycle
held high                    after its read, so reloading it after writes
                             changes cycles that nothing samples
mode_seq.v:1204, loop-active the loop counter that it lets run is set back
condition held low (control) before PERF_RECON reads it
mode_seq.v:673, reset value  row_q is loaded at every START, and read only
of row_q (control)           at the start of a macroblock
============================ ================================================

After this run, sequential proofs on the same RTL showed the last two
(mode_seq.v:1204 and mode_seq.v:673) equal to the RTL at md_lane's ports.
The other three remain open and rest on the reading above
(runs/mutant_proofs.rst).

Rebuild from a clean checkout
-----------------------------

``make signoff`` was then run in a fresh clone of commit e887f32, with an
empty build folder: synthesis to GDS, the hand-off views, the project's own
checks with their fault twins, and the whole sign-off command (all cores, 41
minutes in all). The layout came out identical in every recorded figure
(81,358 synthesized and 101,476 placed cells, setup +39.2 ps, hold +4.7 ps),
every own check passed and every fault twin failed as it must, and the
sign-off command ended::

    PASS  mutants      2 of 2 items passed, 1671 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS md_lane: 28 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults

The clone lay outside the project's usual place, where the locked limits are
not found, so lock was not applicable there. The same command in the
project's own checkout, on the same layout with ``--record`` (38 minutes),
also compared the lock and ended::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS md_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Its figures equal those of runs/signoff.csv.
