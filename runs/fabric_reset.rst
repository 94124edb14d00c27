Fabric reset and START outcome
==============================

The register file of releases 1.0 to 1.3 had two faults that no zero-delay
simulation shows (doc/design_review.rst, F1 and F2). ``hresetn`` reached its
registers, write enables, clock-gate enables and the copy that crosses to
``clk`` straight from the pin, so an assertion a few tens of picoseconds
before an ``hclk`` edge could be seen by some of them and not by others, and
tear a rate-table row or a START copy. The core's START outcome was cleared by
a core reset in the same edge as the START acknowledge, while ``hclk`` still
read it behind the acknowledge's synchronizer.

Checks before the change
------------------------

Commit 420f097 declares the assertion of ``hresetn`` asynchronous (a false
path on its falling edge, ``"sync": false`` in design.json, and the reset
scheme in every sign-off configuration) and adds a proof that the START
outcome changes only in the cycle in which its acknowledge rises. On the
unchanged RTL, placed to global placement, sign-off's crossing check failed::

    FAIL  crossings    8 of 9 items passed, 135 s
            fail reset/hresetn: hresetn reaches u_ahb_regs.dequant_reg[0].u_gate.u_cell.ENA,
            which is no flip-flop, ... and 630 more

and the proof failed at its second step, where a core reset clears the
outcome while the acknowledge falls::

    [resets_start_outcome] summary:   failed assertion ... at start_outcome.sv:91.13-91.50 step 2
    [resets_start_outcome] DONE (FAIL, rc=2)

The testbench of commit ddcc197, run on the same unchanged RTL, failed two of
its twelve runs::

    FAIL test=resets,seed=10: rst_n 3 cycles after START: IRQ_STATUS 00000004 after the abandoned START
    FAIL test=reset_sweep,seed=11: hresetn 30 ps before the edge that ends the data phase of START:
         irq 0 before the register file took its reset, 1 before hresetn

The change
----------

Commit de976e7 puts ``fabric_reset_sync`` between the pin and the register
file: a two-flop synchronizer takes the assertion, and one kept OA21 cell,
which the synchronizer holds low, passes the release at once and the test
mode's direct reset. The release also clears the synchronizer. ``cfg_shadow``
writes the START outcome only as its acknowledge rises and has no reset on it.
The register file now takes its reset values at the third ``hclk`` edge that
sees ``hresetn`` low, and the minimum length grew from 8 to 10 ``hclk``
cycles. A review of the change found four minor cases, settled in the
documents and in the reset proof's assumption (commit f77b18b).

============================================ ==================== =====================
check                                        before the change    after the change
============================================ ==================== =====================
sign-off crossings, hresetn asynchronous     8 of 9, 633 raw      11 of 11, 9 registers
                                             paths                listed as other
START outcome proof                          fails at step 2      passes (k-induction)
reset rises only with an hclk edge           no such module       passes (ABC pdr)
testbench, twelve runs                       10 of 12             12 of 12
sign-off mutants on md_lane                  27 of 30 (release    27 of 30, the same
                                             1.2)                 five survivors
============================================ ==================== =====================

The crossing entry ``other/hresetn`` lists the nine registers that take the
reset as data: the second stage of its synchronizer and, past the kept gate,
``fabric_reset_q`` and the eight stages of the four synchronizers from
``clk``. Sign-off takes them on their reason, and make reset-proofs stands in
for them. Each proof has a fault patch in tests/cases that fails it.

Layouts of the changed RTL
--------------------------

The changed RTL synthesizes to 81,112 cells, 246 fewer than release 1.0's.
The three full layouts (release 1.0's flow, the compact derivative and the
power-recovery derivative), run at 4 threads, took about four minutes each.
The flow on release 1.0's unchanged RTL on this machine rebuilt release
1.0's final netlist byte for byte (md5 dcde672a3e4d803b2acd4b7fc9f4cc49) with
no global route overflow, so the overflow below comes from the new netlist
and not from the machine.

================ ============ ============ ==================================
layout           flow slack   global route detailed route
================ ============ ============ ==================================
release 1.0 flow +14.1 ps     6 gcell      no violation
                              edges, one
                              track each
compact          +19.8 ps     9 edges      no violation
power recovery   +14.1 ps     1 edge       no violation
================ ============ ============ ==================================

Every overflowing edge has free tracks left. The edges of the release 1.0
layout lie north of u_edge_y1 and u_edge_u, where the compact derivative
caps the cell density, and those of the compact layout just west of that
cap, in the channel between u_edge_y0 and u_edge_y1. One attempt put the
compact derivative's cap on the release 1.0 layout and widened the compact
cap over that channel: the overflow grew to 51, 66 and 6 edges, so the
attempt was dropped and the settings stay as they were. The overflow stands
in signoff/pending.

Sign-off of the release 1.0 layout with every check but those of the
testbench (``--only`` with ``--record``, which renews runs/signoff.csv for
the checks run)::

    PASS  crossings    11 of 11 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  slack        36 of 36 items passed, 476 s
    PASS  routing      6 of 6 items passed, 891 s
    PASS  drc          3 of 3 items passed, 902 s
    PASS  power        4 of 4 items passed, 989 s
    PASS  ir           2 of 2 items passed, 1124 s
    PASS  exceptions   3 of 3 items passed, 1164 s
    figures: synth_cells=81112 cell_area_um2=16953 wire_length_um=6.0474e+05 power_mw=66.676
    setup_slack_ns=0.022747 hold_slack_ns=0.007813 exceptions=11 excepted_endpoints=6260

The new false path and the crossing entries raised the exception count from
10 to 11 and the excepted endpoints from 4,970 to 6,260, beyond the record
check's 2%, so the figures of each configuration were recorded again.

The ECO on this layout added 113 cells, removed 26, resized and moved none,
and rerouted 247 nets (its stage's summary). The ECO layout passed sign-off's
frozen, slack and exceptions checks (setup +22.7 ps, hold +7.8 ps), and the
compact and power-recovery layouts the exceptions check, each with
``--record``. On the release 1.0 layout the project's own checks passed:
SLVT share 6.2%, floorplan and scan targets, port registers within 8.6 ps of
the mean arrival, scan shift through the 16 chains, the four-state reset on
the netlist and the RTL, the routed netlist proved equal to the RTL, and the
hand-off views read back with each fault twin failing.

A first attempt to run the ECO's and the compact derivative's checks side
by side ran out of the machine's memory and both runs were killed, so the
rest ran one after another, or side by side only where they held the
exceptions check alone.

