Surviving mutants: proofs at the ports
======================================

The mutant check of sign-off left five survivors, the same five in the runs
"frozen pass" and "closure pass". Each was made again as a patch on a copy
of the RTL (formal/patches) and compared with the unchanged RTL in a sequential miter:
both copies take the same inputs, power up in the same arbitrary state
(every flip-flop pair reads one shared free value in the first step), are
reset in the first cycle and run freely afterwards. Clock gates are turned
into clock enables (Yosys ``formalff -declockgate``). ABC first merges the
signals of the two copies that induction shows equal (``scorr``), then proves
what is left with ``pdr``, or with ``iprove`` where nothing sequential is
left, or searches with ``bmc3``. ``formal/prove.py NAME`` builds and runs one
proof into build/formal/NAME, and ``formal/prove.py --list`` lists them.
``make mutant-proofs`` runs the four proofs that close, ``make
mutant-proofs-fault`` the three that must fail, and ``make mutant-proofs-open``
the three that do not close, which fails. ``make signoff`` runs the first two.
A run counts as expected only when it ends PROVED or FAILED as its entry in
formal/proofs.py says; an undecided or bounded search never does.

Two mutants are proved equal at the ports of md_lane. Three stay listed as
weaknesses of the draw, because their proofs did not close in the time
given.

Results
-------

====== ============================== =========================== ================ ======
mutant change                         scope and method            result           time
====== ============================== =========================== ================ ======
99     mode_seq.v:1204, loop_active   mode_seq, all ports,        proved           15 s
       is not cleared at the next     four relational
       subblock                       invariants
105    mode_seq.v:673, row_q resets   mode_seq, mb_row and mb_top proved           16 s
       to 16                          where mb_begin is high,
                                      all other ports always;
                                      readers of mb_row and
                                      mb_top                      proved           16 s, 71 s
4      inv_xform.v:206, no reset term inv_xform, out_recon of     open (pdr        1223 s
       in the enable of phase gate 0  blocks that no reset        undecided)
                                      meets; reconstruction path  open (pdr        648 s
                                                                  undecided)
5      cfg_shadow.v:296, busy level   ahb_regs with cfg_shadow,   open, bounded    934 s
       without the START check        two clocks, lane model      to 20 steps
23     sram_256x64.v:39, read_done    not run                     open
       held high
====== ============================== =========================== ================ ======

Times are wall clock on one thread each, from the runs listed under Runs.

Mutant 99
~~~~~~~~~

The mutant keeps loop_active set from the first cycle of a subblock until
cycle 19 of that subblock, where both copies load it again. The proof
asserts, beside equal ports, that PERF_RECON is equal, that the mutant's
loop_active is set whenever the original's is, that loop_cycles is equal
whenever loop_active is, and that the two loop_active bits differ only in
phase D with dcount from 1 to 19. With these, ``scorr`` removes every
register and ``iprove`` closes the miter (UNSATISFIABLE). No input is
restricted, so the proof holds at md_lane's ports, where mode_seq is
instantiated with the parameters of formal/units/mode_seq_lane.sv.

Mutant 105
~~~~~~~~~~

row_q differs only while the sequencer is idle after a reset, and mb_begin
is low then. The proof compares mb_row and mb_top in the cycles where
mb_begin is high and every other port in every cycle, with the invariant
that the two row_q copies are equal unless the state is idle and
mb_begin_q is low. Two further proofs show that the readers ignore mb_row and
mb_top otherwise: intra_pred and rate_est, with every read of mb_row
(two reads) or mb_top (one read) replaced by ``mb_begin ? port : free
value`` (patch c105), are equal to the originals at all ports. In md_lane,
mb_row goes only to intra_pred and mb_top only to rate_est, so the mutant is
equal to the RTL at md_lane's ports.

Mutant 4
~~~~~~~~

At inv_xform's ports the mutant differs in out_recon after a reset, since
column_low_q no longer loads while reset is held. The proof compares
out_recon only for blocks whose in_valid no reset met in the following six
cycles, the rule that recon_path's own valid delay applies, and assumes that
in_valid is never high in two consecutive cycles (inv_xform's input rule)
and that scan_enable is low. pdr stopped undecided after 1,200 s.

At recon_path's ports a second miter compares subblock_recon and
final_recon where their valids are high and recon_hold from its first load
after a reset, with the same input rule on inverse_valid. pdr stopped
undecided after 600 s. Even if it closes, intra_pred loads subblock_recon
and final_recon into line, side, bottom_row and left_next while reset is
held (their gates include the reset), so the claim at md_lane's ports also
needs a proof that intra_pred's outputs do not depend on those loads before
they are overwritten. That proof was not written.

Mutant 5
~~~~~~~~

The scope is ahb_regs with cfg_shadow. Both clocks are free ticks of one
global clock, with at least one clk tick between two hclk ticks (the
specification gives 1.0 GHz and 500 MHz). hresetn is low at power-up and for
at least 8 hclk ticks each time, the core reset is high for the first 16 clk
ticks and free afterwards. lane_busy and frame_done come from a model of
mode_seq: busy from a frame start taken while idle until a free finish,
then a one-cycle frame-done pulse. That model was read from mode_seq.v
(busy_q and done_q) and was not proved against it. ``scorr`` merges almost
nothing (2,474 to 2,450 latches), because busy_sync reaches nearly every
hclk register, and the relation that would close it (busy_flag stays set
while the two busy synchronizers differ, and hresetn outlasts the check
window) was not written. bmc3 found no difference in 20 global steps before
its 900 s limit, which is shorter than the two resets at the start of the
run (at least 16 steps), so that search says nothing about the mutant, which
stays open.

Mutant 23
~~~~~~~~~

The patch is in formal/patches, but no proof was run. At sram_256x64's
ports the read data differs after a write until the next read. The claim
for md_lane needs two facts: pred_rdata is equal in the cycles where t0_valid
and t0_inter are high, which a proof at u_pred's scope can show, and no
output of md_lane depends on beat_prediction in other cycles, which is a
statement about the whole transform, quantizer, rate and cost datapath and
the final-pass prediction delay. In the final pass t0_inter stays high in
cycles without a beat, so the second fact is needed.

Checks that fail on bad input
-----------------------------

Each proved check was run once more on an input that must fail:

=============================== ============================================ =========================
run                             bad input                                    result
=============================== ============================================ =========================
m099_fault_m095                 mode_seq.v:895, pred_ce_q stuck at 1         failed in frame 0
                                (caught by the bench), same miter and
                                invariants
m105_fault_m003                 mode_seq.v:774, a constant bit of record0    failed in frame 0
                                inverted (caught by the bench)
c105_fault_request_mode         intra_pred with request_mode masked outside  failed
                                mb_begin, which intra_pred reads at other
                                times
=============================== ============================================ =========================

Both mutant faults show at once because the shared power-up state reaches
the ports before any reset. A first version of the flow took the gate
model's latch input as a mux on the clock, which the proof treats as a free
input, so gated registers loaded at random. The mutant 4 miter failed on
that (a counterexample at frame 9, decoded from ABC's trace), the flow now
runs ``opt_expr -mux_undef`` before the clock-gate conversion, and
share_state.py stops if any logic still reads a clock. All results in this
record are from runs after that fix.

Runs
----

The proofs and their fault runs on the RTL of commit 0f37fc8, the RTL of the
closure pass, with other runs on the machine (``formal/prove.py`` with the
names of both make targets)::

    m099_loop_active             PROVED   expected PROVED   as expected        15 s
    m105_row_reset               PROVED   expected PROVED   as expected        16 s
    c105_intra_pred_row          PROVED   expected PROVED   as expected        16 s
    c105_rate_est_top            PROVED   expected PROVED   as expected        71 s
    m099_fault_m095              FAILED   expected FAILED   as expected        17 s
    m105_fault_m003              FAILED   expected FAILED   as expected        14 s
    c105_fault_request_mode      FAILED   expected FAILED   as expected        17 s

``make mutant-proofs-open`` on the same RTL, which fails as it must while
these proofs stay undecided (m005_busy_level ran again on its own, since the
first attempt stopped when a cell model file was moved under it)::

    m004_inv_xform               OPEN     expected PROVED   NOT AS EXPECTED  1223 s
    m004_recon_gate              OPEN     expected PROVED   NOT AS EXPECTED   648 s
    m005_busy_level              OPEN     expected PROVED   NOT AS EXPECTED   934 s

m005_busy_level's bmc3 again reached 20 of its 40 frames in 900 s
(``No output asserted in 20 frames``). The first runs of these three scripts
had given 1218, 643 and 921 s with the same results.

The equivalence checker was tried first. It accepts word-level RTL only as
the golden design, so the candidate was the synthesized mutant. At
mode_seq's ports it reported mb_row as different, which is right for mutant
105 at that scope, and it can neither compare a port in some cycles only nor
restrict inputs. At md_lane's ports, comparing both designs after both
resets with the power-up state shared, it gave no answer within 1,200 s. The
proofs above therefore use the open tools. Excerpts of those two runs
are in the tools' notes (tools/README.rst, section Notes).

Not run
-------

- A proof for mutant 23, and the datapath fact that mutants 4 and 23 need.
- A proof that mode_seq drives lane_busy and frame_done as the lane model of
  mutant 5 does, and an unbounded proof of mutant 5.
- Any proof with scan_en high or test_mode high. The mode_seq proofs have no
  scan input, and the intra_pred and rate_est proofs leave scan_enable free.
- x values of the RTL (reads past the end of header_q and slots_q) are set to
  0 in both copies, so the proofs cover that choice of the don't-care only.
