Bench monitors for the reconstruction loop and the total adder
==============================================================

Until this change the testbench printed PERF_RECON as the figure
recon_gap_cycles and only checked that it was not zero, so L was measured by
the same sequencer logic that it was meant to check. The testbench now
measures L itself, and also checks that the cost accumulator's shared total
adder is never claimed twice in one cycle.

Loop monitor
------------

``recon_loop_monitor`` is bound into ``md_lane``. It watches ``t0_valid`` and
``t0_tag``, the beat and its tag where they enter the forward transform,
together with the predictor's ``prediction_valid`` and its request two cycles
before. L is the number of cycles from the second beat of submode 9 of
subblock s to the first beat of submode 0 of subblock s+1. The first beat
must carry the predictor's output for that subblock and submode, and s+1
must follow s. Both ends of the loop are five cycles after the sequencer
issues the beat (one cycle in the issue register, then ``ISSUE_LEAD``). The
sequencer counts from the issue of the last candidate beat to the issue of
the next subblock's first beat, so PERF_RECON must equal the measured worst
L with no offset. The two were equal in every frame that the testbench
checked, in both simulators.

The monitor keeps the worst L and the loop count of each frame, clears them
on the core reset and at the start of a frame, and records them at the
frame-done event, when PERF_RECON is copied to the register file. After
every frame that reaches FRAME_DONE, the testbench requires 15 loops for
each macroblock and a PERF_RECON equal to the worst L. Any L over 32 cycles
fails the run at once.

``total_adder_monitor`` is bound into ``cost_acc``. On every clock edge after
reset it asserts that ``accumulate`` and ``last_compare`` are never high
together. It did not fire in any run on the unchanged design.

The monitors live in tb/lane_monitors.sv, which tb/run_bench.sh adds to the
simulator build and to the Verilator build. They pass their results to the
testbench through the package ``monitor_results`` at the top of
tb/md_lane_tb.sv. The testbench therefore names nothing inside the design. A
build without the monitors leaves ``recon_watched`` at 0, and the testbench
then prints PERF_RECON as recon_gap_cycles with the line "the loop monitor is
not built in, so recon_gap_cycles is PERF_RECON", and still fails a
PERF_RECON over 32.

Results
-------

All 12 runs pass with ``tb/run_bench.sh`` (the simulator, 14.5 s for the
runs) and with ``tb/run_bench.sh --verilator`` (9.9 s for the runs, after an
11-minute build). Both give the same loop counts and the same L in every
run. The workload run prints ``FIGURE recon_gap_cycles 26`` from the
monitor.

===================== ====== ========= ===================
run                   loops  L         PERF_RECON
===================== ====== ========= ===================
workload              120    26 to 26  26
winners               120    26 to 26  26
keyframe              90     26 to 26  26
rightedge             90     26 to 26  26
extreme               30     26 to 26  26
wide                  3840   26 to 26  26
malformed             150    26 to 26  26
backpressure          120    26 to 26  26
bus                   105    26 to 26  26
resets                195    26 to 26  26
reset_sweep           435    26 to 26  26
random_start          195    26 to 26  26
===================== ====== ========= ===================

The loop counts include frames that a core reset abandoned, whose loops are
measured but not compared with PERF_RECON.

Fault runs
----------

The bound was lowered to 20 cycles for one workload run, with a plusarg that
nothing else uses::

   tools/run_sim.sh build/bench_mon/fault_bound/workload.log tb/lane_monitors.sv \
       +test=workload +seed=1 +period_ns=1 +recon_bound=20
   build/bench_mon/ver/verilator/md_lane_tb +test=workload +seed=1 +period_ns=1 +recon_bound=20

Both simulators printed the same lines::

   ERROR monitor: no predicted beat of subblock 1 within 20 cycles of the last candidate beat of 0, at 2266.5 ns
   ...
   recon loop monitor: 120 loops, L 26 to 26 cycles, bound 20, 120 monitor errors
   BENCH FAIL: 120 errors in test workload

The collision was forced with the define ``FORCE_ADDER_COLLISION``, which
exists only in the adder monitor. It forces ``accumulate`` high from the
falling edge inside the first cycle with ``last_compare`` high to the next
falling edge::

   tools/run_sim.sh build/bench_mon/fault_adder/workload.log tb/lane_monitors.sv \
       +define+FORCE_ADDER_COLLISION +test=workload +seed=1 +period_ns=1

The Verilator build was the one of tb/run_bench.sh with
``+define+FORCE_ADDER_COLLISION`` added, in build/bench_mon/ver_collide. Both
printed::

   fault: accumulate forced high with last_compare, at 2262.0 ns
   ERROR monitor: an accumulated item and the intra 4x4 total claim the total adder in one cycle, at 2262.5 ns
   recon loop monitor: 120 loops, L 26 to 26 cycles, bound 32, 1 monitor errors
   BENCH FAIL: 1 errors in test workload

The other checks were each seen to fail once in the simulator, with an
altered copy of the monitor or the testbench in build/bench_mon/mutated
that was never committed:

========================================= =================================================================
change in the copy                        first failing line
========================================= =================================================================
loop ends at submode 8, not 9             PERF_RECON 26, the loop monitor measured a worst L of 28
no loop counted for subblock 7            the loop monitor saw 112 loops in a frame of 8 macroblocks, 120
                                          expected
request taken one cycle late              first beat of subblock 0 without its prediction (valid 1,
                                          request c00)
order checked against s+2                 subblock 1 follows subblock 0
no loop opened after subblock 3           subblock 4 begins with no last candidate beat of subblock 3
testbench bound of 20, no monitor         PERF_RECON 26 is above the bound of 20 cycles
========================================= =================================================================

Netlist runs
------------

The monitors cannot be in design.json's bench list. The sign-off rules
forbid a bench that reaches inside the design, and a bind into ``md_lane``
and ``cost_acc`` does exactly that. A flattened netlist also has none of the
signals. With the synthesized netlist of the frozen-pass layout, the cell models
and the monitor file, the workload run in the simulator (through
tools/netlist_sim.sh) reported the ``cost_acc`` bind as having no target,
connected the ``md_lane`` bind to undriven nets, and failed::

   ERROR tb: the loop monitor saw 0 loops in a frame of 8 macroblocks, 120 expected, at 11598.1 ns
   ERROR tb: PERF_RECON 26, the loop monitor measured a worst L of 0, at 11598.1 ns
   BENCH FAIL: 2 errors in test workload

A Verilator lint of the same set, with the bench build's warning options,
reported nothing about the monitors. Without the monitor file
the same netlist run passed on PERF_RECON alone (``FIGURE recon_gap_cycles
26``, BENCH PASS).

The sign-off command's design and bench groups (``signoff run
signoff/md_lane.toml --only design,bench -j 4 --out build/bench_mon/so_bench``)
passed on the bench as design.json lists it, without the monitors. Each of
the 12 runs took the PERF_RECON path, the random start among them, and the
figures were ``bench_cycles_per_mb=1218 bench_recon_gap_cycles=26``.

Not run
-------

The sign-off groups gatesim, coverage and mutants were not run. The netlist
run above was the workload alone, from one start state.
