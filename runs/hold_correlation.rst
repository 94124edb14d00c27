Hold correlation between the flow and sign-off
==============================================

The frozen pass read +4.7 ps worst hold at FF in sign-off, while the flow
repairs hold to a 10 ps margin. ``make slack-correlation`` took sign-off's
worst 20 hold endpoints at FF and worst 20 setup endpoints at SS from the
frozen pass (the frozen-pass layout) and timed each of them in the saved layout
four ways. Only one thing changes from one column to the next.

======================= ======================================================
column                  timing session
======================= ======================================================
estimate                global-route stage, the flow's constraints, the
                        global-route wire estimate that hold repair used
flow extracted          final stage, the flow's constraints, the flow's own
                        extraction
flow extracted, func    the same with the functional constraints read anew
                        after the clock tree (the port reference pins then
                        sit at the mean arrival of the routed tree)
sign-off SPEF, func     the same with sign-off's SS and FF parasitics
======================= ======================================================

The last column reproduces sign-off within 0.6 ps on all 40 endpoints
(mean -0.04 ps for hold, -0.17 ps for setup). Libraries, corner, derates
and propagated clock latency are therefore the same in the flow and in
sign-off, and the differences lie in the parasitics and, on port paths, in
the reference pins.

Findings
--------

Slack estimate minus sign-off's slack, over the 20 endpoints of each kind,
in ps:

========================= =================== ===================
column                    hold at FF          setup at SS
========================= =================== ===================
estimate                  +1.5 to +12.3, +4.9 -21.9 to -9.8, -14.6
flow extracted            -5.5 to +1.1, -0.5  -10.4 to -5.0, -7.6
flow extracted, func      -3.7 to +1.1, -0.3  -10.4 to -5.0, -7.6
sign-off SPEF, func       -0.6 to +0.1, -0.0  -0.6 to 0.0, -0.2
========================= =================== ===================

The cause is the wire estimate. Hold is repaired once, at global routing, on
estimates made from the platform's per-layer resistance and capacitance.
These overstate wire delay against extraction, so hold repair saw 1.5 to
12.3 ps more hold slack than sign-off later found, and setup repair saw 10
to 22 ps less setup slack. The worst endpoint (``ms_pred_data[20]`` into
``u_ms_port.spare_data[20]``) read +17.0 ps under the estimate and +4.7 ps in
sign-off. Nothing repairs hold after detailed routing, so the shortfall
reached sign-off.

Two smaller effects were found. The router's own extraction differs from
sign-off's by -5.5 to +1.1 ps on hold and reads setup 5 to 10 ps low, so the
flow's final report is pessimistic but near. Setting the cut layers'
resistance as sign-off does before that extraction changed no slack. On the
two port paths, the reference pins that the flow chose after the clock tree
give 1.7 to 2.0 ps less hold than pins chosen on the routed tree. Both err
on the safe side and were left.

Fix
---

The flow now reads ``tools/estimate_rules.tcl`` as its layer parasitics
file. It keeps the platform's values and adds the router's rule-based
estimate from the kit's extraction rules, so that every estimate of
placement, clock tree and global routing foretells extraction. The hold and
setup margins stay as they were (10 ps and 0 ps). On the same frozen layout
the estimate column moved to -0.7 to +4.5 ps (mean +1.5) for hold and to
-14.7 to -4.6 ps (mean -9.3) for setup.

Result
------

The layout was rebuilt with the fix (the closure layout, with the RTL and
synthesis of the frozen pass) and sign-off's slack group was run on it (``--only slack``).

=================================== ================ ================
figure                              frozen pass      closure layout
=================================== ================ ================
hold at FF, sign-off                +4.7 ps          +7.6 ps
setup at SS, sign-off               +39.2 ps         +23.4 ps
hold, estimate minus sign-off       +1.5 to +12.3 ps +1.0 to +5.6 ps
hold, mean of the same              +4.9 ps          +2.5 ps
setup, estimate minus sign-off      -21.9 to -9.8 ps -14.1 to -1.5 ps
setup, mean of the same             -14.6 ps         -8.4 ps
hold buffers inserted               1,918            1,579
=================================== ================ ================

The estimate rows are over sign-off's worst 20 endpoints of each layout.

Setup fell by 15.8 ps although no setup margin was changed. The setup
repair had worked against an estimate 10 to 22 ps too pessimistic and so
had upsized well past the target; with a closer estimate it stops nearer
to it. Hold remains 2.4 ps short of the 10 ps margin at sign-off, which
matches the estimate's remaining optimism of about 2.5 ps on average: the
global routes are shorter and have fewer vias than the detailed routes.

Not done: no repair runs after detailed routing, and the reference pins of
the port budgets are still chosen once, after the clock tree.
