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
SDC            constraints/md_lane.sdc (SIGNOFF_MODE func or shift) committed
============== ==================================================== ==========================

``make handoff`` builds the views from the final layout of ``make layout``
(``FLOW_WORK`` names another layout). None is committed. The logs, the
constraints that the timing models were written from and the read-back
figures stay in build/handoff/work.

The GDS is the layout flow's final GDS. The SRAM macros have no layout in the
kit, so the GDS places them by name without their cells, which the top's GDS
has to supply.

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
modelled, and ``scan_en``, ``test_mode``, ``ahb_hsize``, ``ahb_htrans[0]`` and
``ahb_haddr[1:0]`` have no arcs. The clock-domain bounds of the SDC lie inside
the block and do not appear in the models.

The netlist has the cells of the layout without fill, decap and tap cells,
and without supply connections. The SPEF is extracted from the final layout
with the kit's extraction rules, as the layout flow's own final extraction
is.

``make handoff`` fails unless both Liberty views can be read back with the
LEF in a fresh session, the LEF's size matches the die, every signal pin lies
on its edge and layer and has a pin in the Liberty views, and every
clock-to-output arc of the sampled ports is faster in the fast view than in
the slow one.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, with no phase relation. Both
enter on the north edge. The block needs no relation between them, since every
crossing is a four-phase handshake. ``rst_n`` may be asserted and released at
any time, for at least 16 cycles of ``clk``. ``hresetn`` must be released on an
``hclk`` edge, as AHB-Lite requires, and asserted for at least 8 cycles of
``hclk``. During scan shift both clocks run at 100 MHz, ``scan_en`` and
``test_mode`` are high, and the 16 chains run from ``scan_in`` to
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
``irq``. Every output comes from a flop and every input goes to a flop near
its pin.

Inside the block the worst hold slack is +4.7 ps at FF and the worst setup
slack +39.2 ps at SS (runs/frozen_pass.rst). Flat timing at a top can read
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
