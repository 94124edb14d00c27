Runs
====

One row for each run that decided something. Setup timing is at SS with the
flow's own estimate (placement) or sign-off's extraction (sign-off), and hold
is the worst over the corners, in ps; overflow is the global route's total
overflow in tracks; area is the standard-cell area in um2 without macros.
The first compact layout's WNS and hold are the placement estimates, and its
area is sign-off's. The first power-recovery layout (SRAM gates alone) had only sign-off's
power check, so its WNS is the flow's final estimate and its area the flow's
design area less the macros; the second's RTL, with the inverse WHT gated,
was never committed (runs/power.rst). An ECO row's synthesized cells are
those of the netlist that sign-off compared it with: the patched synthesis up
to release 1.4, the netlist that the ECO layout carries from release 1.5.
Each run has a record of its own below. runs/signoff.csv holds
the main figures as the sign-off command wrote them with ``--record``, last
for the layouts of the bus outputs' reset flop (runs/bus_reset.rst); later
runs are held to them within 2%.

=========================== ======== ======== ============ ======== ===== ===== ======== ======= ========
run                         RTL      stage    cells        WNS      TNS   hold  overflow DRC     area
=========================== ======== ======== ============ ======== ===== ===== ======== ======= ========
trial synthesis             b9d96bd  place    103,760 syn  -20.3    -20   3.6   0        n/a     17,912
                                              108,117 pl
area and timing closure     6fc5d7d  place    81,630 syn   -19.8    -232  7.7   0        n/a     15,862
                                              86,092 pl
first full pass             6fc5d7d  sign-off 101,879 pl   +25.8    0     7.6   0        2       17,205
frozen pass                 0f37fc8  sign-off 81,358 syn   +39.2    0     4.7   0        0       17,139
                                              101,476 pl
frozen pass, final tests    0f37fc8  PASS     81,358 syn   +39.2    0     4.7   0        0       17,139
                                              101,476 pl
closure pass                0f37fc8  PASS     81,358 syn   +23.4    0     7.6   0        0       16,944
                                              99,471 pl
release 1.0                 0f37fc8  PASS     81,358 syn   +23.4    0     7.6   0        0       16,944
                                              99,471 pl
ECO 1                       17f5b77  sign-off 81,339 syn   +23.4    0     7.6   0        0       16,951
                                              99,558 pl
release 1.1                 17f5b77  PASS     81,339 syn   +23.4    0     7.6   0        0       16,951
                                              99,558 pl
compact, first layout       17f5b77  route    81,339 syn   -1.5     -2    6.1   45       0       16,992
                                              99,545 pl
compact, delay cells        17f5b77  sign-off 81,339 syn   +22.9    0     7.6   72       0       16,752
                                              99,661 pl
compact, density cap        17f5b77  PASS     81,339 syn   +30.0    0     8.0   0        0       16,700
                                              99,516 pl
release 1.2                 17f5b77  PASS     81,339 syn   +30.0    0     8.0   0        0       16,700
                                              99,516 pl
power, SRAM gates           84cf16a  power    80,392 syn   +6.7     0     n/a   2        0       16,780
power, inverse WHT gated    (none)   sign-off 80,211 syn   +32.0    0     6.8   5        0       16,806
power, widened cap          36e1d7a  sign-off 80,529 syn   +19.8    0     5.9   1        0       16,824
                                              100,698 pl
power, final                36e1d7a  sign-off 80,529 syn   +23.7    0     7.6   1        0       16,729
                                              100,291 pl
release 1.3 (derivative)    36e1d7a  FAIL     80,529 syn   +23.7    0     7.6   1        0       16,729
                                              100,291 pl
fabric reset, layouts       de976e7  sign-off 81,112 syn   +22.7    0     7.8   6        0       16,953
                                              99,719 pl
release 1.4                 de976e7  PASS     81,112 syn   +22.7    0     7.8   6        0       16,953
                                              99,719 pl
release 1.4 ECO             de976e7  FAIL     81,361 syn   +22.7    0     7.8   n/a      0       16,961
                                              99,806 pl
release 1.4 compact         de976e7  PASS     81,361 syn   +25.6    0     7.0   9        0       16,677
                                              99,145 pl
release 1.4 (derivative)    de976e7  FAIL     80,136 syn   +24.4    0     7.9   1        0       16,730
                                              100,069 pl
release 1.5                 de976e7  PASS     81,112 syn   +22.7    0     7.8   6        0       16,953
                                              99,719 pl
release 1.5 ECO             de976e7  PASS     81,195 syn   +22.7    0     7.8   n/a      0       16,961
                                              99,806 pl
release 1.5 compact         de976e7  PASS     81,361 syn   +25.6    0     7.0   9        0       16,677
                                              99,145 pl
release 1.5 (derivative)    de976e7  FAIL     80,136 syn   +24.4    0     7.9   1        0       16,730
                                              100,069 pl
bus reset, layouts          64c0b89  sign-off 81,108 syn   +26.2    0     7.2   1        0       17,072
                                              100,702 pl
bus reset, ECO              64c0b89  sign-off 81,185 syn   +26.3    0     7.2   n/a      0       17,079
                                              100,784 pl
bus reset, compact          64c0b89  PASS     80,917 syn   +29.0    0     8.3   96       0       16,714
                                              99,205 pl
bus reset, derivative       64c0b89  OPEN     80,131 syn   +20.0    0     7.7   2        0       16,738
                                              99,804 pl
release 1.6                 64c0b89  PASS     81,108 syn   +26.2    0     7.2   1        0       17,072
                                              100,702 pl
release 1.6 ECO             64c0b89  PASS     81,185 syn   +26.3    0     7.2   n/a      0       17,079
                                              100,784 pl
release 1.6 compact         64c0b89  PASS     80,917 syn   +29.0    0     8.3   96       0       16,714
                                              99,205 pl
release 1.6 (derivative)    64c0b89  FAIL     80,131 syn   +20.0    0     7.7   2        0       16,738
                                              99,804 pl
=========================== ======== ======== ============ ======== ===== ===== ======== ======= ========

Records
-------

.. toctree::

   trial_synthesis
   closure
   first_full_pass
   frozen_pass
   bench_monitors
   hold_correlation
   closure_pass
   mutant_proofs
   release_1_0
   eco1
   release_1_1
   compact
   release_1_2
   power
   release_1_3
   fabric_reset
   release_1_4
   release_1_5
   bus_reset
   release_1_6
