ECO 1: word-only register accesses
===================================

Release 1.1 changes the register file so that a sub-word or misaligned
AHB-Lite transfer gets the two-cycle ERROR response and changes nothing, and
the ID register reads 0x4D440101 (interface specification, Register file).
The change was made as a functional ECO on release 1.0's final database. The
RTL, testbench, constraints and flow of release 1.0 are unchanged, and
``make layout`` still builds release 1.0.

The patch
---------

========================= ============================================================
patch                     lines added and removed
========================= ============================================================
eco/rtl.patch             +12 -7 in ahb_regs.v (the refusal, and the ID's revision)
eco/tb.patch              +653 -8 (the refusal checks, a second part of the bus run)
eco/model.patch           +145 -16 (refused writes change nothing; the subword case)
========================= ============================================================

``make eco`` applies the patches to a copy under build/eco/src and
synthesizes it with the same script at 4 threads: 81,339 cells against
release 1.0's 81,358, since synthesis restructures logic well beyond the
change. The layout therefore takes only the changed cones from the new
netlist. ``scripts/eco_patch.py`` compared all 26,399 register, clock-gate,
macro and output endpoints of the new netlist with release 1.0's routed
netlist. 4,096 random patterns separated five of them, and a Yosys proof of
the remaining 1,468 ahb_regs endpoints found the sixth (``hrdata_q[0]``,
whose change shows only on a read of address 0):

=============================== ==================================================
register                        why it changed
=============================== ==================================================
``hresp_q``, ``hreadyout_q``    a refused transfer gets ERROR without wait states
``data_phase``                  a refused read now has a data phase
``irq_status[1]``, ``irq_q``    a refused rate-window write sets no TABLE_ERR
``hrdata_q[0]``                 the ID's revision bit
=============================== ==================================================

The new cones stop at nets of the routed netlist that compute the same
function. Each such reuse was proved in Yosys. Twelve reuses that random
simulation had proposed were refuted over four rounds and rebuilt instead,
which left 101 new gates on 60 reused nets. A final proof holds the six
patched cones equal to the new netlist's. The sweep of the old cones removes
22 gates that drive nothing afterwards. The change adds no flip-flop, so the
scan chains and the clock tree stay those of release 1.0.

The ECO stage
-------------

``flow/eco.tcl`` ran on release 1.0's ``6_final.odb``. It added the gates by
odb edits, started each at the mean place of the cells it connects to, took
the fill out within 3 um of them, and legalized them with every other cell
locked. Five ports that had no loads in release 1.0 (``ahb_hsize[2:0]`` and
``ahb_haddr[1:0]``) got an input buffer at their pin, as the flow gives every
input. Routing was incremental: global routes of the touched nets, then the
router's detailed pass, which keeps sound wires in place.

On the flow's global-route estimates three of the changed registers missed
the 10 ps hold margin at FF (``hresp_q`` +1.0 ps, ``irq_status[1]`` +4.7 ps,
``irq_q`` +6.8 ps). The stock hold repair fixed them but also resized 2,121
cells that the change does not reach, so the stage pads hold itself: one
BUFx2 in front of each of the three, which brought the worst of the six to
+11.1 ps. Setup at the six registers stays above 500 ps at SS, on the 2 ns
hclk period.

Two faults were found and fixed on the way. The first ECO layout hung the new
logic on the port nets ahead of the input buffers, and sign-off's electrical
check failed ``port_buffers`` on 18 ports; the patch now takes each input
port's buffered net. The first fill call named only the LVT fill cells and
stopped at the SLVT rows, which then found no filler cell.

=========================== ==============================================
step                        wall time
=========================== ==============================================
synthesis of the copy       35 s
patch and its proofs        about 80 s
ECO stage (edits to fill)   49 s, 9.7 s of it detailed routing
final report and GDS merge  57 s
full layout, for comparison 3 min 37 s (the closure layout)
=========================== ==============================================

Figures
-------

From sign-off's report of the ECO layout (``--only`` runs of
signoff/md_lane_eco1.toml on the ECO of the closure layout, which is release
1.0's layout byte for byte), against release 1.0's sign-off:

================================ ================== ==================
figure                           release 1.0        ECO
================================ ================== ==================
setup slack, func, SS / TT / FF  +23.4 / +121.6 /   +23.4 / +122.1 /
                                 +163.7 ps          +163.6 ps
hold slack, func, SS / TT / FF   +19.0 / +12.6 /    +19.0 / +12.6 /
                                 +7.6 ps            +7.6 ps
setup slack, shift, SS           +7,694.9 ps        +7,694.3 ps
port skew, clock skew            7.5 ps, 22.7 ps    7.6 ps, 22.7 ps
placed cells, utilization        99,471, 64.53%     99,558, 64.55%
standard-cell area               16,943.6 um2       16,951.1 um2
wire length                      616,815 um         617,728 um
================================ ================== ==================

The frozen check compared the ECO's final DEF with release 1.0's final DEF:
pins, pin order, outline, placement and the clock tree unchanged, with the
22 removed gates listed under ``except``. Its figures, against the ECO's own
targets:

=================== ======== =======================================================
figure              measured target, from the ECO's plan
=================== ======== =======================================================
cells_added         109      at most 130: 101 gates, 5 input buffers, 4 hold buffers
                             for each changed register at most
cells_removed       22       at most 22
cells_resized       0        0
cells_moved         0        0
nets_rerouted       278      at most 400: about 200 nets of the patch, as many
                             again for neighbouring wires
=================== ======== =======================================================

Sign-off's nets_rerouted compares the start and final DEF files. In the two
files that it read, 147 nets have changed wiring, 109 are new and 22 were
removed with the swept gates, which is its 278. The ECO stage's own summary
line (``nets rerouted 251``) counts only the nets that have wires in the final
database and are new or have a different wire length, so it leaves out the
removed nets and the few rewired at an unchanged length.

.. image:: ../doc/images/md_lane_eco1.png

The picture (``make eco-picture``) shows the north-west part of the core with
the ECO's cells highlighted, between the AHB-Lite pins on the north edge and
the register file's flops.

Checks
------

On the ECO layout: the routed netlist proved equal to the patched RTL
(``make equivalence-final``, scan_en held at 0), scan shift through all 16
chains, the four-state reset on the netlist and on the patched RTL with no
control output unknown, the SLVT share (6.4%), the floorplan and scan targets
(CHECK_STAGE 6_final) and the clock report. In sign-off, every check that
was run passed, among them frozen, equiv against the patched RTL's synthesis,
rtl, electrical, slack in func and shift at SS, TT and FF, drc and lvs. The
patched bench ran its twelve runs on the patched RTL, sign-off's mutants
(drawn on the patched design) and coverage passed, and the bus run fails on
release 1.0's RTL. The hand-off views of the ECO layout were built and read
back; only ``ahb_htrans[0]`` is left without metal.

The main figures of the ECO layout were written to runs/signoff.csv by a
``--record`` run of the ECO configuration with ``--only`` on the checks that
give them, since the record check of the ECO's sign-off needs a row of its
own.

Not checked: endpoints outside ahb_regs were compared by random simulation
alone before the patch, and rest on the equivalence proof of the whole
routed netlist. The testbench cannot see a refused write to rate-table word
6, which holds no cost, and sees one to word 7 only through ROW_PENDING.
