Power recovery
==============

The power-recovery derivative is release 1.2's design and outline with the
SRAM macros' clocks and idle pipeline registers gated (doc/spec.rst, section
Power-recovery derivative). Its layout draws 40.67 mW at the bench workload,
against 66.70 mW for release 1.2, which is 26.03 mW less a lane and 52.1 mW
less an SoC with its two lanes. The goal is at most 45 mW. The figures below
come from sign-off's power check (TT, the workload run's activity, extracted
parasitics), split by ``scripts/power_breakdown.py``, which traces each
flop's clock pin back through buffers to a clock gate or to the clock port.

The macro figures rest on the kit's Liberty model of the SRAMs, which charges
about 2.69 pJ to the clock pin on every edge whatever ``ce_in`` is, and on
the 2 or 3 mW per macro that sign-off adds. A real macro draws less while
deselected, so the macro saving is an estimate of the model's.

Where the power went
--------------------

Release 1.2's compact layout (its sign-off run of the compact derivative)
against the final layout of the derivative (run ``lp_full2``, the layout
that ``make lp-layout`` builds):

=============================================== ============== ==============
group                                           release 1.2    derivative
=============================================== ============== ==============
analysis power added for the 8 macros           18.00 mW       18.00 mW
macros' Liberty power                           22.59 mW       2.98 mW
flops on a free-running clock                   10,384, 13.51  5,217, 6.42
flops behind a clock gate                       14,754, 1.81   19,943, 4.31
clock gates                                     252, 0.11      293, 0.14
clock buffers and inverters                     1,508, 6.70    1,472, 5.09
the rest (logic, repair and hold buffers)       72,618, 3.99   73,366, 3.73
total                                           66.70 mW       40.67 mW
=============================================== ============== ==============

Flop counts and mW by unit, free-running and gated:

=============== ============================= =============================
unit            release 1.2                   derivative
=============== ============================= =============================
u_quant         1,656 free, 2.43 mW           6 free, 1,656 gated, 1.39 mW
u_y2_unit       1,718 free, 1,408 gated, 2.23 751 free, 2,379 gated, 1.12
u_fwd_xform     476 free, 0.84                86 free, 392 gated, 0.61
u_cost_acc      1,028 free, 1.36              826 free, 206 gated, 1.18
u_rate_est      481 free, 3,456 gated, 0.75   203 free, 3,736 gated, 0.56
u_recon_path    907 free, 4,197 gated, 2.24   632 free, 4,473 gated, 1.93
SRAM wrappers   1,424 free, 1.76              16 free, 1,408 gated, 0.23
u_mode_seq      819 free, 1.03                819 free, 1.03
u_ahb_regs      951 free, 278 gated, 0.96     951 free, 278 gated, 0.96
u_ms_port       452 free, 432 gated, 0.58     452 free, 432 gated, 0.58
=============== ============================= =============================

The macros' access duty at the workload follows from their Liberty power
against the 2.69 mW of an ungated macro: 0.1% for each edge SRAM, 18.8% for
``u_src0`` and ``u_src1``, 23.2% for ``u_pred`` and 10.7% for ``u_rate``.
After gating, the eight macros draw 2.98 mW of Liberty power, of which 1.03 mW
is leakage, so their clock pins draw 1.95 mW against 21.5 mW.

What still toggles: u_mode_seq (819 flops), u_ahb_regs (951, on ``hclk``)
and u_ms_port (452, port capture) stay on the free clock by rule. The
free flops of u_cost_acc and u_recon_path are first stages and output
registers that load with a valid from another unit in the same cycle, and
those of u_y2_unit are its inverse WHT, which recomputes a held result that
is read after the pass. The clock buffers fell by 1.61 mW because the buffers
behind a closed gate stop.

Runs that decided something
---------------------------

SRAM gates alone (``lp_sram``). The first layout with only the wrappers
gated took 1,300 more hold buffers than release 1.2, all BUFx2 and BUFx4,
because the flow read the barred-cell list from the derivative's own
settings file, which only includes the compact one, and so lost the HB delay
cells. The make include now reads the list through an include. Laid out
again, the layout had 21,205 um2 of cells and macros against 21,223 for
release 1.2, and sign-off's power check alone gave::

    figures: power_mw=45.065

Macro Liberty power fell from 22.59 to 2.97 mW and the clock buffers from
6.70 to 6.22 mW. That left 0.07 mW to find in the pipeline registers.

All groups, inverse WHT gated (``lp_try1``). With 43 gates, sign-off gave
39.72 mW, setup +32.0 ps at SS and hold +6.8 ps at FF, with 16,806 um2 of
cells. The four-state simulation of the bench with each closed group forced
to X then failed in the workload run with ``fs_data unknown while fs_valid
is high`` and named ``wht_inverse_output`` alone. The Y2 unit reads the
inverse WHT's held output after its pass, so that register is read while its
gate is closed, which the rule forbids. Both inverse WHT gates were taken out
of the patch (256 and 256 flops).

Final groups (``lp_t2``, ``lp_t3``, ``lp``). With 41 gates the synthesis
grew to 13,470.7 um2 (release 1.1: 13,529.6 um2). The first layout's global
route ended its first pass with 4 gcell edges over their adjusted capacity,
at the north edge of release 1.2's density cap above the middle edge SRAMs
and at u_edge_u's pin edge, where each wrapper now has its three gates, and
with 1 after repair, which detailed routing cleared with no violation. A
second layout widened the cap across u_edge_v's channel and 4 um further
north. That cleared the cap's edge but left 5 edges at u_edge_u's pins after
the first pass and again 1 after repair, and took 600 more hold buffers
(95 um2). So the derivative keeps release 1.2's cap and the first of the
two layouts, which ``make lp-layout`` builds under the flow variant ``lp``.
Each of these layouts ended its global route with one gcell edge one track
over its adjusted capacity, with free tracks left, where release 1.2's
ended with none.

Sign-off of the final layout (``lp_full2``, with ``--record``) passed every
check but the mutants, which stopped when the machine's disk filled, and
wrote the derivative's rows of runs/signoff.csv::

    FAIL  mutants      0 of 1 items passed
            error run: signoff itself failed (OSError(28, 'No space left on device'))
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=16729 ... power_mw=40.67 ... setup_slack_ns=0.023715 hold_slack_ns=0.007575

The same RTL had been signed off once before on the widened cap's layout
(run ``lp_full1``), and its mutant check then ran to the end::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The draw on the power-patched RTL keeps release 1.2's three survivors and
adds three: the forward transform's column gate enable stuck at 1,
``u_rate``'s read gate enable stuck at 1, and a lost reset in the
reconstruction path's inverse valid line. The first two change only loads
that nothing reads while the stage is idle, and sign-off's proof of each did
not decide within its limit. The third is a bench blind spot. The testbench
is locked, so these stay open (signoff/pending).

The mutant check alone, run again on the final layout's RTL (``lp_mut2``),
drew the same 30 and gave the same 24, now shown as open against that row::

    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

Own checks and hand-off
-----------------------

On the final layout every own check passed and each fault twin failed:
SLVT share 5.1%, the floorplan and scan targets against release 1.2's plan
(and failing on release 1.0's), the clock report (10.7 ps at SS and 8.4 ps
at FF from the mean at the port registers; mean insertion 222.2 ps at SS),
scan shift through all 16 chains, the four-state reset on the netlist and
on the power-patched RTL, and the routed netlist's equivalence to the
power-patched RTL with scan_en held at 0 (``Verdict: EQUIVALENT``).
``make handoff`` built and read back every hand-off view, and the hand-off
SDC's functional port slack lies within 0.49 ps of sign-off's at SS and FF.

The bench passes its 12 runs on the power-patched RTL, and so does the X
simulation with the 25 groups that loaded on every edge forced (30 s).
The gated-group proofs pass 33 of the 41 groups: the 24 SRAM groups, the
cost accumulator's four, rate_stage2 and 3, quant_stage4 and
wht_forward_column by induction, and forward_column bounded at 23 frames.
Their three fault twins each give a counterexample::

    FAIL src0_read            enable sram_128x64 at u_src0: counterexample in frame 1
    FAIL pred_read            enable sram_256x64 at u_pred: counterexample in frame 2
    FAIL cost_tree3           load cost_acc at u_cost_acc: counterexample in frame 17

y2_serial and y2_final, run last on the committed tool, also gave
counterexamples (frames 20 and 24, the first after a warm-up of 20)::

    FAIL y2_serial            load y2_unit at u_y2_unit: counterexample in frame 20, by random simulation
    FAIL y2_final             load y2_unit at u_y2_unit: counterexample in frame 24, by random simulation

Decoding them
~~~~~~~~~~~~~

Each counterexample was replayed on the proof's AIG with a map of every
named net (``formal/gating/replay_cex.py PROOF_FOLDER``), which prints the
nets of the two copies in the order in which they part. Two causes came
out, one after the other.

The first was in the proof itself. The Y2 unit's start rule ties the enable
copy ``serial_open`` to ``busy_q`` in the first frame; that step numbered
its new bit past the net names alone, while the shared-start step before it
had cut every register from its output onto bits that no net name lists. The
tie's bit was one of them, so ``u_gate.address_q`` and ``serial_open``
drove one net, and ``next_set`` read a value that neither register held
(0x28 where ``set_of`` can only give 0x2c). Both steps now number new bits
past every bit that a net, cell or port uses; the shared-start step's output
is unchanged byte for byte on y2_serial's miter, since its input lists every
bit by name. Run again (``build/gated_proofs_y2``)::

    FAIL y2_serial            load y2_unit at u_y2_unit: counterexample in frame 23, by random simulation
    FAIL y2_final             load y2_unit at u_y2_unit: counterexample in frame 24, by random simulation

The second came from a reset after the warm-up. With the unit idle and the
gate closed, the gated quantizer lane holds its last level, while the
ungated one goes on computing from the shifted-out zeros. A reset opens the
scratch gate and every level-store gate (their enables include the reset),
so the stores load the held level in one copy and zero in the other, and
``final_levels``, compared in every cycle, parts. y2_final parts the same
way through ``final_dc``. Both outputs hold data that nothing defines after a
reset, in either design; md_lane reads ``final_levels`` only in a
macroblock's header push and final pass, and ``final_dc`` only in the final
pass, after the unit's own passes of that macroblock have rewritten them.
The Y2 unit's line in formal/gating/units.tsv therefore assumes no reset
after the first frame. That is an assumption on md_lane's sequencer which no
check here proves; the bench's reset runs and the X simulation are the only
evidence for it. Run again (``build/gated_proofs_y2b``)::

    MISS y2_serial            load y2_unit at u_y2_unit: undecided, 20 of 60 frames, not closed by induction (depth 60, warm-up 20, 896 s; ...)
    MISS y2_final             load y2_unit at u_y2_unit: undecided, 20 of 60 frames, not closed by induction (depth 60, warm-up 20, 894 s; ...)

Neither random simulation nor the bounded search found a difference, but
the search did not pass the warm-up in its 240 s, so both groups stay open
with the six other undecided ones.

All 41 groups run again at commit e868e5e, where each ABC run has a limit in
CPU seconds in place of wall time, eight proofs side by side
(``build/gated_proofs_e868``)::

    26 proofs for 41 groups
    33 passed, 8 failed

The 33 are the groups given above; the eight misses are undecided (2 to 20 of
19 to 60 frames in 270 to 912 s), and none gives a counterexample.

Sign-off's mutant proofs
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off replaces a mutant that a proof shows to change no output. Its help
gives the proof about a minute and says that ``patience`` multiplies every
tool's time-out. Each proof of run ``lp_mut2`` (patience 3) ran under a
20 s CPU limit, and so did each of run ``lp_mut_p10``, the mutant check
alone with the configuration's patience raised to 10, for example its
mutants/proofs/proof11.log.cmd::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof11.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove ...'

Both runs drew the same 30 mutants and caught the same 24. The column-gate
and read-gate enables stuck at 1 stay survivors because their proofs are cut
off, so the row in signoff/pending starts with ``tool:``. No own check
proves either mutant equal at md_lane's ports.

Hold against sign-off
---------------------

``make slack-correlation`` on sign-off's worst 20 hold endpoints at FF and
worst 20 setup endpoints at SS of run ``lp_full2`` (as in
runs/hold_correlation.rst)::

    hold estimate: estimate minus sign-off from +1.10 to +5.64 ps, mean +2.97 ps
    hold flow_extracted: estimate minus sign-off from -0.77 to +1.93 ps, mean +0.41 ps
    hold signoff_spef_func: estimate minus sign-off from -0.06 to +0.06 ps, mean +0.01 ps

The global-route estimate that hold repair works against is at most 5.6 ps
optimistic, inside the flow's 10 ps margin, and sign-off's worst hold is
+7.6 ps at FF.

Against release 1.2
-------------------

======================================== ================ ================
figure                                   release 1.2      derivative
======================================== ================ ================
power at the workload                    66.70 mW         40.67 mW
internal / switching / leakage           39.93 / 7.54 /   15.24 / 6.19 /
                                         1.23 mW          1.24 mW
clock / sequential / combinational       6.80 / 15.31 /   5.23 / 10.73 /
                                         3.99 mW          3.73 mW
macros                                   40.59 mW         20.98 mW
energy of the workload run               773.9 nJ         471.9 nJ
synthesized cells                        81,339           80,529
placed cells                             99,516           100,291
standard-cell area                       16,700.4 um2     16,728.8 um2
flops behind a clock gate                58.7%            79.3%
clock gates                              252              293
clock latency at SS                      231.8 ps         205.4 ps
clock skew                               25.2 ps          26.3 ps
setup at SS                              +30.0 ps         +23.7 ps
hold at FF                               +8.0 ps          +7.6 ps
IR drop                                  1.99%            0.87%
SLVT share (project script)              7.1%             5.1%
DRC                                      0                0
======================================== ================ ================

Sign-off's mean clock arrival at SS fell by 26 ps, though every gated flop
has a gate in its path: the tree builder took the gates as the roots of
their subtrees, and the clock slew stays within limits at 34.4 ps. The port
registers stay within 11 ps of their clock's mean arrival (the project's
clock report: 10.7 ps at SS, 8.4 ps at FF, against a 30 ps window).

.. image:: ../doc/images/md_lane_lp.png

The global-route congestion of the final placement (``make
congestion-picture``): no gcell above 100%, 3,562 of 90,282 at 90% or more.

.. image:: ../doc/images/md_lane_lp_congestion.png

Not checked
-----------

Eight groups have no proof (signoff/pending): all eight stay undecided,
the load-group proofs rest on the unit rules and the four assumptions of
formal/gating/units.tsv (the Y2 unit's, no reset after the start, is one
that no check here proves), and the
read registers are shown only by proof, since the bench reads one of them
while held. The release run of ``make signoff`` from a fresh clone was not
made for the derivative.
