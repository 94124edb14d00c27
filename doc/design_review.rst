Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. Each finding below is stated with
the case that failed, the fix that the specification now carries, and the
testbench run (``+test=NAME``) or layout run that covers it. A second round of
cases, S1 to S4, was raised on the plan later and settled in the same way.

First round
-----------

+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| id  | severity | failing case                        | fix                                      | covered by                |
+=====+==========+=====================================+==========================================+===========================+
| R1  | serious  | A 16x16 or inter winner must send   | The Y2 unit keeps the levels of the best | winners: every winner     |
|     |          | its Y2 levels, but only dequantized | 16x16 mode and of each inter candidate   | type compared level by    |
|     |          | values were kept, and intra 4x4     | and dequantizes them again. Each pending | level on ec_data          |
|     |          | winners' levels were not held.      | submode's levels travel with its cost,   |                           |
|     |          |                                     | and the winner's go to u_src.            |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R2  | serious  | Key-frame submode costs depend on   | Submode costs are context-free, one cost | keyframe: model and RTL   |
|     |          | the above and left submodes, which  | a mode per frame, and the key-frame      | agree with one cost a     |
|     |          | fit neither u_rate nor the flops.   | submode rate is an estimate.             | submode                   |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R3  | serious  | hresetn through a synchronizer      | The release of hresetn reaches ahb_regs  | bus: write and read in    |
|     |          | keeps ahb_regs in reset two cycles  | at once through a kept gate; only its    | the first hclk cycle      |
|     |          | after the bus, so a first write is  | assertion is synchronized (F1).          | after hresetn             |
|     |          | lost.                               |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R4  | serious  | Gated flops see no edge during a    | Each clock gate's enable is its enable   | four-state reset          |
|     |          | synchronous reset, so irq is        | OR its domain's reset; the minimum reset | simulation; random_start  |
|     |          | unknown after power-up.             | length covers the latch and one edge.    |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R5  | serious  | START followed at once by a lambda  | The core confirms the copy through a     | bus: START followed back  |
|     |          | write can copy old, new or mixed    | synchronizer, and configuration writes   | to back by configuration  |
|     |          | bits.                               | wait until then.                         | writes                    |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R6  | serious  | A table row written during a frame  | Core reset and lane busy are             | bus: table writes during  |
|     |          | stalls the bus or is mixed, and one | synchronized to hclk; table writes then  | a frame, during core      |
|     |          | written in core reset deadlocks.    | get ERROR and set TABLE_ERR.             | reset and back to back    |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R7  | serious  | At 4 lanes L is at least 26 and a   | The inverse transform takes a block a    | workload: FIGURE          |
|     |          | macroblock takes 1,890 to 1,960     | beat; 8 lanes are built; the count is    | cycles_per_mb and         |
|     |          | cycles against 1,900.               | derived for 4, 8 and 16 lanes.           | recon_gap_cycles, held by |
|     |          |                                     |                                          | the sign-off goals        |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R8  | minor    | A flop-driven ready is still high   | Ready and valid flops are cleared at the | resets: reset in          |
|     |          | in the cycle that rst_n falls.      | first edge of the synchronized reset     | mid-traffic on each port, |
|     |          |                                     | (see S4).                                | beat counts checked       |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R9  | minor    | A late or early last flag deadlocks | Headers carry the macroblock index, and  | malformed                 |
|     |          | u_pred or shifts every later        | a wrong index or a fourth candidate ends |                           |
|     |          | macroblock.                         | the set and sets HDR_ERR (see S2).       |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R10 | minor    | A one-cycle frame-done pulse can be | Four-phase handshakes for every          | resets: each reset alone  |
|     |          | missed by hclk, and toggles flip on | crossing, each side clearing its half on | in each cycle of a        |
|     |          | a one-sided reset.                  | the far side's synchronized reset.       | crossing transfer         |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R11 | minor    | The Y2 unit's 17 u_rate reads       | The schedule reserves the Y2 window      | workload cycle count      |
|     |          | collide with the type 2 bank load.  | before the load.                         |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R12 | minor    | Chroma TM_PRED needs U and V        | The Y, U and V corners are saved when    | winners: chroma TM_PRED   |
|     |          | corners that the current row        | the above row is read.                   | away from column 0        |
|     |          | overwrites.                         |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R13 | minor    | The final pass of an intra 4x4      | Phase F is counted as max(96, beats) +   | workload cycle count      |
|     |          | winner reads 96 words from one      | 22.                                      |                           |
|     |          | port.                               |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| R14 | minor    | With the column flush from the      | The column is flush from the south, with | placement run: congestion |
|     |          | north, u_src0 and u_src1 faced      | a 20 um channel east of it, and u_rate   | map and picture at the    |
|     |          | u_rate with no channel.             | is near the north centre.                | column channel            |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+

Second round
------------

+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| id  | severity | failing case                        | fix                                      | covered by                |
+=====+==========+=====================================+==========================================+===========================+
| S1  | serious  | START had no rule while the core is | START gets the two-cycle ERROR and sets  | bus: START in core reset  |
|     |          | in reset or the lane is busy, so it | START_ERR while the core is in reset,    | and during a frame        |
|     |          | could hang the bus or corrupt a     | the lane is busy or a START is pending.  |                           |
|     |          | frame.                              | A local busy flag covers the             |                           |
|     |          |                                     | synchronizer delay.                      |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| S2  | serious  | One missing last flag made every    | A header for a later macroblock closes   | malformed                 |
|     |          | later header close the previous set | the open set and is then taken as the    |                           |
|     |          | and be dropped, so the frame never  | next set's first header; one for a       |                           |
|     |          | finished.                           | closed macroblock is dropped and closes  |                           |
|     |          |                                     | nothing; a third candidate closes a set. |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| S3  | serious  | hresetn during a START or row       | The row staging flops have no reset, and | resets: hresetn in each   |
|     |          | transfer gave the core cleared or   | the core starts a frame only if no       | hclk cycle of a START and |
|     |          | torn data.                          | fabric reset was seen within four cycles | of a row transfer         |
|     |          |                                     | after its copy.                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| S4  | serious  | Gating ready with the asynchronous  | rst_n is synchronized on both edges; the | resets: rst_n in          |
|     |          | reset could retire a beat the lane  | ready and valid flops are cleared at the | mid-traffic               |
|     |          | discards or make the neighbour's    | first synchronized edge, the rest of the |                           |
|     |          | flops metastable.                   | core one cycle later, and no ready or    |                           |
|     |          |                                     | valid is gated asynchronously.           |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+

Revision 1 of the register file
-------------------------------

Release 1.1 refuses sub-word and misaligned AHB-Lite transfers. The cases
below are those that the change answers or creates. Each is covered by the
``bus`` run of the testbench as patched for the ECO, whose second part
(``subword`` below) starts after a power-on reset.

+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| id  | severity | failing case                        | fix                                      | covered by                |
+=====+==========+=====================================+==========================================+===========================+
| E1  | serious  | A byte or halfword write to LAMBDA, | Sub-word and misaligned transfers get    | subword: each size and    |
|     |          | a Q or a DQ register, or FRAME_SIZE | the two-cycle ERROR response and change  | offset to every           |
|     |          | is taken as a word, so the idle     | nothing.                                 | configuration register,   |
|     |          | byte lanes of hwdata fill the       |                                          | read back unchanged       |
|     |          | register's other fields.            |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| E2  | serious  | A byte write of 0x01 to CTRL starts | A refused write to CTRL starts no frame  | subword: sub-word START,  |
|     |          | a frame on whatever the other lanes | and sets no START_ERR.                   | then STATUS and irq       |
|     |          | hold.                               |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| E3  | serious  | A byte write to IRQ_STATUS clears   | A refused write clears nothing.          | subword: sub-word writes  |
|     |          | bits from idle lanes.               |                                          | of 1s to IRQ_STATUS with  |
|     |          |                                     |                                          | every bit set             |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| E4  | serious  | A sub-word write to word 7 of a     | A refused write stages nothing and sends | subword: refused word 7,  |
|     |          | rate row sends the row with an      | no row; a later word write of word 7     | then the row written by   |
|     |          | idle-lane word.                     | sends the words that were written as     | words and checked in      |
|     |          |                                     | words.                                   | u_rate's use              |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| E5  | minor    | A sub-word transfer while           | Refusal comes first, with no wait state, | subword: sub-word         |
|     |          | ROW_PENDING or START_PENDING would  | and sets no interrupt bit; the pending   | transfers during          |
|     |          | wait and then be taken, or while    | request goes on as usual.                | ROW_PENDING,              |
|     |          | BUSY or CORE_RESET set TABLE_ERR or |                                          | START_PENDING and a frame |
|     |          | START_ERR.                          |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| E6  | minor    | Software cannot tell the two        | ID bits 7 to 0 hold the revision, 0x01   | subword and bus: ID read  |
|     |          | register-file revisions apart.      | from release 1.1.                        | as a word                 |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| E7  | minor    | A sub-word transfer in the first    | The refusal holds from that first cycle. | subword: sub-word         |
|     |          | cycle after hresetn or rst_n ends   |                                          | transfers in the first    |
|     |          | meets register state that is just   |                                          | cycle after each reset    |
|     |          | leaving reset.                      |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+

Compact derivative
------------------

The compact derivative lays release 1.1's design out again on a die of at
most 29,700 um2. The plan for it was reviewed against its budgets, and the
cases below are those that were found.

+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| id  | severity | failing case                        | fix                                      | covered by                |
+=====+==========+=====================================+==========================================+===========================+
| C1  | serious  | The floorplan check holds every     | The derivative has limits of its own     | sign-off goal             |
|     |          | layout to 54% starting utilization, | with die_area_um2 at most 29,700 um2.    | die_area_um2 of           |
|     |          | so the derivative fails it. Kept at | The floorplan check reads each layout's  | md_lane_compact; the      |
|     |          | the released 34,915 um2 goal, a     | own plan values (outline size and        | floorplan check on both   |
|     |          | 33,000 um2 die would pass.          | starting utilization) and fails when     | layouts, and its twin     |
|     |          |                                     | held to the other plan's.                | with the plans swapped    |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| C2  | minor    | Power density was scaled by the die | The strap pitch is derived from the      | sign-off ir on the        |
|     |          | area (18%), but the macros keep     | standard-cell region's rise (23% as      | compact layout, drop per  |
|     |          | their area and power, so the        | built), which puts the drop near 2.4%    | rail in the record        |
|     |          | standard-cell region's density      | at the released pitch, within 3%.        |                           |
|     |          | rises by about 22%.                 |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| C3  | minor    | 29,700 um2 is 14.9% below           | The plan says about 15%, and the bound   | none needed               |
|     |          | 34,914.6 um2, not 15%.              | stays 29,700 um2.                        |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| C4  | minor    | The 100,000-cell ceiling leaves 529 | No change: the ceiling counts            | sign-off size check of    |
|     |          | cells over release 1.1's 99,471     | synthesized cells (81,339), not placed   | md_lane_compact           |
|     |          | placed cells, and hold repair can   | ones.                                    |                           |
|     |          | add more.                           |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+

Power-recovery derivative
-------------------------

The power-recovery derivative gates the SRAM macros' clocks and idle
pipeline registers of release 1.2's design. The plan for it was reviewed
for faults in operation, at resets and mode changes, and against the
budgets, and the cases below are those that were found.

+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| id  | severity | failing case                        | fix                                      | covered by                |
+=====+==========+=====================================+==========================================+===========================+
| P1  | serious  | Gated under a rule that every       | Registers kept without a reset so that   | the gated-group list in   |
|     |          | gate's enable includes its domain's | they survive their domain's reset are    | the specification, which  |
|     |          | reset, the rate-table staging would | left ungated, and u_ahb_regs is not a    | names no register of      |
|     |          | load HWDATA while hresetn is held   | target.                                  | u_ahb_regs; the bench's   |
|     |          | after a row's last write, and the   |                                          | resets and reset_sweep    |
|     |          | next frame would use wrong costs.   |                                          | runs                      |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| P2  | serious  | A gated register keeps an old value | A property for each gated group, proved  | make gated-proofs and     |
|     |          | where it loaded a new one, so a     | at small depth, that nothing reads it    | gated-x-sim, each with    |
|     |          | register-matching equivalence check | while its gate is closed, and a          | its fault twin; make      |
|     |          | fails, and a sequential proof at    | four-state simulation of the bench's     | equivalence-final on the  |
|     |          | md_lane's ports would not finish.   | runs with each closed group forced to X. | routed netlist            |
|     |          |                                     | The routed netlist is still proved equal | (gated-proofs: 33 of 41   |
|     |          |                                     | to the patched RTL.                      | groups, 8 undecided)      |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| P3  | serious  | Registers that load every cycle     | Groups of at least 32 flops, the read    | synthesis area in         |
|     |          | have no enable mux to give back, so | registers gated in place of their        | runs/power.rst; sign-off  |
|     |          | 270 to 540 small groups would add   | muxes, and the area read after synthesis | goal cell_area_um2 of     |
|     |          | 200 to 390 um2 against the 251 um2  | before any layout.                       | md_lane_lp                |
|     |          | left under 16,951 um2.              |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| P4  | minor    | If macro_ce loaded only with ce, it | macro_ce loads on every edge, and only   | the bench (a repeated     |
|     |          | would never return to 0, and the    | the write enable, address and write data | write would corrupt a     |
|     |          | macro would repeat its last access  | load with ce.                            | later read); the          |
|     |          | on every edge.                      |                                          | per-macro power in        |
|     |          |                                     |                                          | runs/power.rst            |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| P5  | minor    | The wrappers hold 1,424 flops, not  | Counts corrected. The read registers go  | the gated-flop table      |
|     |          | 138 each, and the 640 read-register | behind a gate enabled by read_done.      | before and after in       |
|     |          | flops stay on the free clock behind |                                          | runs/power.rst            |
|     |          | enable muxes.                       |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| P6  | minor    | A flop that captures a port's data  | Such flops (u_ms_port, the AHB address   | the bench's port runs     |
|     |          | on a condition taken from the port  | phase) are left as they are.             | (backpressure, bus,       |
|     |          | cannot take its enable from a flop  |                                          | malformed)                |
|     |          | without missing the first transfer. |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+

Fabric reset and START outcome
------------------------------

Two faults of the register file's reset and crossing logic, present in
releases 1.0 to 1.3, are answered in every configuration by the change below
(F1 and F2). The change was then checked against the specification, and F3
to F6 are the cases that were found. F4 was first stated in the integration
notes as a deviation and is mended in release 1.6.

+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| id  | severity | failing case                        | fix                                      | covered by                |
+=====+==========+=====================================+==========================================+===========================+
| F1  | serious  | hresetn falls tens of picoseconds   | fabric_reset_sync: the assertion passes  | make reset-proofs (the    |
|     |          | before the hclk edge that completes | a two-flop synchronizer and a kept gate  | reset rises only with an  |
|     |          | a word-7 write. The staging flops,  | that it holds low, the release passes    | hclk edge) with its fault |
|     |          | staging_row, row_req and            | the gate at once and clears the          | twin; sign-off crossings  |
|     |          | fabric_reset_q sample it on         | synchronizer. No register, enable or     | with hresetn asynchronous |
|     |          | different paths, and the core       | crossing reads the pin. Minimum length   | (633 raw paths before,    |
|     |          | writes a torn row, possibly to the  | 10 hclk cycles.                          | none after); resets and   |
|     |          | wrong address. A START copy can     |                                          | reset_sweep: hresetn      |
|     |          | pass its check on cleared values.   |                                          | between hclk edges        |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| F2  | serious  | A core reset one or two clk cycles  | The START outcome has no reset and       | make reset-proofs (the    |
|     |          | after the core confirms a START     | changes only as the acknowledge rises.   | outcome changes only with |
|     |          | clears start_ok_q while hclk still  | A core reset never sets START_ERR.       | the acknowledge's rise)   |
|     |          | reads it behind the acknowledge's   |                                          | with its fault twin       |
|     |          | synchronizer, so irq and IRQ_STATUS |                                          |                           |
|     |          | can disagree for a cycle.           |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| F3  | minor    | Every register-file clock gate      | The staging flops load only on a word    | resets and reset_sweep:   |
|     |          | opens with the reset, so a gated    | write, through enables without a reset   | word-7 writes met by      |
|     |          | staging word would load idle HWDATA | term.                                    | hresetn, row intact or    |
|     |          | at the third reset edge, after a    |                                          | absent                    |
|     |          | word-7 write two edges before.      |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| F4  | serious  | HREADYOUT stays low for up to three | A flop of fabric_reset_sync takes the    | reset_sweep: HREADYOUT    |
|     |          | edges after hresetn falls, where    | pin at every hclk edge and holds         | and HRESP checked from    |
|     |          | AHB-Lite asks for it high during    | HREADYOUT high and HRESP low from the    | the second edge, with a   |
|     |          | reset, and a two-cycle ERROR can    | first edge that sees hresetn low until   | configuration write, a    |
|     |          | end after one cycle.                | the edge after its release. It feeds no  | rate-table write and a    |
|     |          |                                     | functional register, so the register     | START held in wait states |
|     |          |                                     | file's state and its reset are           | when hresetn falls        |
|     |          |                                     | unchanged.                               |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| F5  | minor    | irq was written as the OR of        | irq is high when a status bit and its    | bus and reset_sweep: irq  |
|     |          | IRQ_STATUS and IRQ_ENABLE, which    | enable bit are both set.                 | against both registers    |
|     |          | read literally raises irq on an     |                                          |                           |
|     |          | enable alone.                       |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
| F6  | minor    | hresetn asserted again just after   | hresetn stays high for two hclk cycles   | make reset-proofs, with   |
|     |          | the first edge past its release,    | between assertions, and the reset        | that assumption           |
|     |          | within the synchronizer's           | crosses to clk from a register.          |                           |
|     |          | clock-to-output delay, lets a pulse |                                          |                           |
|     |          | of tens of picoseconds through the  |                                          |                           |
|     |          | gate.                               |                                          |                           |
+-----+----------+-------------------------------------+------------------------------------------+---------------------------+
