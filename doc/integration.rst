Integration notes
=================

``md_lane`` is delivered as one flat ASAP7 macro with its GDS, LEF, Liberty
views at the slow and fast corners, the final netlist, SPEF and the SDC of
each mode. This page says what the encoder integrator needs beyond the
interface specification.

Hand-off views
--------------

============== ==================================================== ==========================
view           file                                                 made by
============== ==================================================== ==========================
GDS            build/handoff/md_lane.gds                            ``make handoff``
LEF            build/handoff/md_lane.lef                            ``make handoff``
Liberty        build/handoff/md_lane_slow.lib, md_lane_fast.lib     ``make handoff``
netlist        build/handoff/md_lane.v                              ``make handoff``
SPEF           build/handoff/md_lane.spef                           ``make handoff``
SDC            build/handoff/md_lane.func.sdc, md_lane.shift.sdc    ``make handoff``
============== ==================================================== ==========================

``make handoff`` builds the views from the final layout of ``make layout``
(``FLOW_WORK`` names another layout, ``FLOW_VARIANT=eco1`` the ECO layout of
release 1.1, and ``HANDOFF_DIR`` the folder). ``make signoff`` writes
release 1.0's views to build/handoff and release 1.1's to
build/handoff_eco1. None is committed. The logs, the
constraints that the timing models were written from and the read-back
figures stay in build/handoff/work.

The GDS is the layout flow's final GDS. The SRAM macros have no layout in the
kit, so the GDS places the eight instances as references to empty cells of
the macros' names (black boxes), whose layout the top's GDS has to supply.
Timing of every path through a macro rests on its typical view only.
``make handoff`` reads the GDS back against the LEF and the netlist
(scripts/gds_readback.py): one top cell of the LEF's outline, a label of
each LEF pin's name inside its shape on its layer, metal under every shape
of each pin that the netlist connects, and no cell without layout but the
three SRAM masters. Inputs that nothing reads have only their pin shape and
label and no metal of their own; the top's wire to them, if any, makes the
pin's metal. In release 1.0 these are ``ahb_haddr[1:0]``, ``ahb_hsize[2:0]``
and ``ahb_htrans[0]``. Release 1.1 decodes ``ahb_hsize`` and
``ahb_haddr[1:0]``, each through an input buffer, which leaves
``ahb_htrans[0]`` alone.

The LEF is an abstract of the block at the size of its die. It covers M1 to M9
over the whole block with obstructions, so the top routes nothing across it.
The motion-search pins are on the west edge on M4 and M6, the entropy-coder
and frame-store pins on the east edge on M4, and the north and south pins on
M5. VDD and VSS are the M9 straps.

Each Liberty view is a timing model of the block in mode func, written in a
session that holds the libraries of its corner only. The slow view uses the
SS libraries (0.63 V, 100 C), the fast view the FF libraries (0.77 V, 0 C).
Both use the SRAM macros' typical views, so the figures that pass through a
macro are estimates. The models hold the clock trees' latency and the
constraints' on-chip derates. The board's driving cells and loads of the SDC
are left out of the models, so the top adds its own. Shift mode is not
modelled, and ``scan_en``, ``test_mode`` and ``ahb_htrans[0]`` have no arcs,
nor, in release 1.0, ``ahb_hsize`` and ``ahb_haddr[1:0]``. The clock-domain bounds of the SDC lie inside
the block and do not appear in the models.

The netlist has the cells of the layout without fill, decap and tap cells,
and without supply connections. The SPEF is extracted from the final layout
with the kit's extraction rules and the kit's via resistances, as sign-off
extracts it. The layout flow's own extraction reads about 10% more
capacitance, which is why the hand-off does not use it.

``make handoff`` fails unless both Liberty views can be read back with the
LEF in a fresh session, the LEF's size matches the die, every signal pin lies
on its edge and layer and has a pin in the Liberty views, and every
clock-to-output arc of the sampled ports is faster in the fast view than in
the slow one.

Hand-off SDC
------------

``make handoff`` writes one flat SDC for each mode, md_lane.func.sdc and
md_lane.shift.sdc, from the project's constraints read on the final layout.
Each holds the mode's clocks with propagated latency and uncertainty, the
on-chip derates, the case analysis on ``scan_en`` and ``test_mode``, the
board's driving cell and load, the port delays, and the reset and crossing
exceptions with their reasons. Times are in picoseconds, the unit of the
kit's Liberty, which must be read first.

The port delays count from the mean clock arrival at the block's registers.
They are given with ``-reference_pin`` on the clock pin of the register
nearest that mean at SS, the pin that sign-off picks at SS, so they follow
the clock tree at either corner. Sign-off picks its pin again at each
corner. On the closure-pass layout the SS pin of ``clk`` sits 1.9 ps before
the mean at FF and that of ``hclk`` 2.2 ps after it, so at FF a port's slack
under this SDC differs from sign-off's by that much (``make handoff``, closure
pass). The files read in a plain OpenSTA session with md_lane.v,
md_lane.spef and the kit's Liberty, and need nothing else. The driving-cell
and load group stands for the board in the block's own sign-off, and a top
that times the block against its real neighbours should leave it out.

In mode func ``scan_en`` and ``test_mode`` are held at 0 and the scan ports
keep a quarter-period bound. In mode shift both are held at 1, the clocks run
at 100 MHz and every other port keeps its budget. With the kit's clock-gate
views a plain timer loses the rising clock edge behind every clock gate while
``scan_en`` is held high, so the shift paths of gated registers are untimed in
such a session. Sign-off times them with those views' ``when`` conditions
removed.

``make handoff`` reads each file back at SS and FF and fails on any warning
while it is read, on any port without a minimum and maximum delay, and on a
worst functional port slack at SS or FF more than 1 ps from sign-off's once
the distance between the two reference pins is allowed for. Sign-off picks
its own reference pin near the mean arrival at each corner, and two pins at
one mean can differ in late arrival by the derates of their clock paths, so
the check measures the late arrival at the file's pin and at sign-off's pin
(read from sign-off's constraints) in the same session. On the closure-pass
layout the worst functional port slack at SS came out 43.01 ps on inputs and
102.20 ps on outputs, against sign-off's 42.17 and 103.04 ps, and the two
pins were 0.84 ps apart. On the compact layouts they were 1.13 and 1.70 ps
apart, which a comparison at SS without that allowance failed. A first version chose the
reference pin on SS and FF together, and the check failed on it by 1.41 and
1.42 ps.

Pins
----

============================================ ========= ===== =========== =====
pins                                         direction edge  layer       clock
============================================ ========= ===== =========== =====
``ms_src_valid``, ``ms_src_data[63:0]``      in        west  M4 or M6    clk
``ms_pred_valid``, ``ms_pred_data[63:0]``,   in        west  M4 or M6    clk
``ms_pred_header``
``ms_src_ready``, ``ms_pred_ready``          out       west  M4 or M6    clk
``ec_valid``, ``ec_data``, ``ec_last``        out       east  M4          clk
``ec_ready``                                 in        east  M4          clk
``fs_valid``, ``fs_data[63:0]``, ``fs_last`` out       east  M4          clk
``fs_ready``                                 in        east  M4          clk
``clk``, ``hclk``                            in        north M5          own
``rst_n``                                    in        north M5          none
``hresetn``, ``ahb_hsel``, ``ahb_haddr``,    in        north M5          hclk
``ahb_htrans``, ``ahb_hwrite``,
``ahb_hsize``, ``ahb_hwdata``,
``ahb_hready``
``ahb_hreadyout``, ``ahb_hrdata[31:0]``,     out       north M5          hclk
``ahb_hresp``, ``irq``
``scan_en``, ``test_mode``                   in        south M5          none
``scan_in[15:0]``                            in        south M5          clk
``scan_out[15:0]``                           out       south M5          clk
``VDD``, ``VSS``                             supply    top   M9 straps
============================================ ========= ===== =========== =====

Chain 15 of ``scan_in`` and ``scan_out`` is on ``hclk``. ``rst_n`` is
asynchronous and enters through a two-flop synchronizer. The assertion of
``hresetn`` is asynchronous and enters through a two-flop synchronizer, and
its release is timed as an ``hclk`` input. One more flop takes the assertion
at the first ``hclk`` edge and drives only the gates in front of
``ahb_hreadyout`` and ``ahb_hresp``, so a metastable value has until the
master's next sample, less the output budget, to settle.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, with no phase relation. Both
enter on the north edge. The block needs no relation between them, since every
crossing is a four-phase handshake. ``rst_n`` may be asserted and released at
any time, for at least 16 cycles of ``clk``. ``hresetn`` may be asserted at
any time, must be released on an ``hclk`` edge, as AHB-Lite requires, and is
held low for at least 10 cycles of ``hclk`` and high for at least two cycles
of ``hclk`` between two assertions. From the first rising edge of ``hclk``
that sees ``hresetn`` low until the edge after its release,
``ahb_hreadyout`` is high and ``ahb_hresp`` low, as AHB-Lite asks of a slave
in reset, so a transfer held in wait states or in an ERROR response ends at
the next edge. The register file takes its reset values at the third such
edge (interface specification, Requests that meet).

During scan shift both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are high, and the 16 chains run from ``scan_in`` to
``scan_out`` (chain 15 on ``hclk``, chains 0 to 14 on ``clk``). A scan chain
passes through inverting scan flops, so a chain's output is its input
inverted once for each flop. The layout flow writes the chain order and
lengths to scan_chains.txt beside the final database
(build/flow/results/asap7/md_lane/main).

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers:
650 ps in and out on the motion-search port, 450 ps on the entropy-coder and
frame-store ports, and 900 ps of the ``hclk`` period on the AHB-Lite port and
``irq``. Every output comes from a flop, ``ahb_hreadyout`` and
``ahb_hresp`` through one gate, and every input goes to a flop near its pin.

Inside release 1.0's layout the worst hold slack is +7.2 ps at FF and the
worst setup slack +26.2 ps at SS (run "release 1.6" in runs/). Flat timing at a top can read
hold inside a block a few picoseconds worse than the block alone, so the top
should time the block flat with its SPEF before it signs off hold.

Power
-----

The block's power pins are its M9 straps (VDD and VSS). Signals use M1 to M7.
The top must meet the block's M9 straps with its own grid or bumps; the
static drop inside the block is held to 3% of the supply with its own pins
as the sources.

Software
--------

Software programs FRAME_SIZE, LAMBDA and the quantizer registers, loads the
rate-table rows 0 to 48 through the rate-table window while STATUS.BUSY is
clear and the core is out of reset, and writes CTRL.START. FRAME_DONE rises
once the last macroblock's output has been accepted. After a core reset the
rate tables must be loaded again, since a row in flight may be lost.

Every register access must be a 32-bit word access to a word address. Release
1.0 (ID 0x4D440100) takes a byte or halfword write as a word write, so the
register's other fields get whatever the idle byte lanes carry. Release 1.1
(ID 0x4D440101) refuses such transfers with ERROR and changes nothing.
Software that has to run on both reads the ID's low byte.
