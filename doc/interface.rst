Merrickite-MD interface
=======================

``md_lane`` has four streaming ports on the core clock ``clk``, an AHB-Lite
slave on the fabric clock ``hclk``, an interrupt and the scan ports. Every
stream uses valid/ready: a beat is transferred at a rising edge of ``clk``
where both are high. Every output of the block comes straight from a flop,
except ``ahb_hreadyout`` and ``ahb_hresp``, which pass one gate that holds the
bus response idle while ``hresetn`` is low.

Ports
-----

========================= === ===== ===== ==========================================
port                      dir width clock function
========================= === ===== ===== ==========================================
clk                       in  1           core clock, 1.0 GHz
hclk                      in  1           fabric clock, 500 MHz, asynchronous to clk
rst_n                     in  1           core reset, active low, asynchronous
hresetn                   in  1     hclk  fabric reset, active low, asserted at any time, released on an hclk edge
ms_src_valid              in  1     clk   source beat valid
ms_src_ready              out 1     clk   source beat accepted
ms_src_data               in  64    clk   eight source pixels
ms_pred_valid             in  1     clk   prediction or header beat valid
ms_pred_ready             out 1     clk   prediction or header beat accepted
ms_pred_data              in  64    clk   eight prediction pixels, or a header
ms_pred_header            in  1     clk   the beat is a candidate header
ec_valid                  out 1     clk   entropy-coder beat valid
ec_ready                  in  1     clk   entropy coder accepts the beat
ec_data                   out 128   clk   record or levels
ec_last                   out 1     clk   last beat of the macroblock
fs_valid                  out 1     clk   frame-store beat valid
fs_ready                  in  1     clk   frame store accepts the beat
fs_data                   out 64    clk   eight reconstructed pixels
fs_last                   out 1     clk   last beat of the macroblock
ahb_hsel                  in  1     hclk  slave select
ahb_haddr                 in  12    hclk  byte address
ahb_htrans                in  2     hclk  transfer type
ahb_hwrite                in  1     hclk  write
ahb_hsize                 in  3     hclk  transfer size; only word (2) is served
ahb_hwdata                in  32    hclk  write data
ahb_hready                in  1     hclk  bus ready
ahb_hreadyout             out 1     hclk  slave ready
ahb_hrdata                out 32    hclk  read data
ahb_hresp                 out 1     hclk  error response
irq                       out 1     hclk  interrupt, active high
scan_en                   in  1           scan shift enable
test_mode                 in  1           test mode, bypasses the core reset synchronizer
scan_in                   in  16          scan chain inputs
scan_out                  out 16          scan chain outputs
========================= === ===== ===== ==========================================

ec_data and fs_data are zero, and ec_last and fs_last low, whenever their
valid is low. Ports that the block does not accept (ready low) may be driven
with anything.

Motion-search source stream
---------------------------

Each macroblock's source is 48 beats in the order of the data layout in the
specification: beat 2b + h is beat h of block b (Y 0 to 15, U 16 to 19, V 20
to 23), and byte k of a beat is the pixel in row 2h + k/4, column k mod 4 of
its block. Macroblocks come in raster order, W x H of them per frame. The
port accepts beats only while a frame is running and a source buffer is
free, which is the case for macroblock n+1 as soon as the final pass of
macroblock n-1 has ended. ``ms_src_ready`` is low before START, after the
frame's last source beat and while the core is in reset.

Motion-search prediction stream
-------------------------------

The prediction stream carries, for each macroblock, its inter candidates:
each a header beat (``ms_pred_header`` high) followed by 48 prediction beats
in the source's layout. A macroblock without candidates sends one header
marked empty and no beats. ``ms_pred_header`` is ignored on the 48 beats that
follow a header. A beat without it where a header is due is dropped, and
HDR_ERR is not set.

========= ========= =================================================
bits      field     meaning
========= ========= =================================================
15 to 0   mv_col    motion vector, column part, carried to the record
31 to 16  mv_row    motion vector, row part, carried to the record
33 to 32  ref_frame reference frame, carried to the record
34        last      last candidate of this macroblock
35        empty     the macroblock has no candidates (no beats follow)
47 to 36  mv_rate   motion-vector rate in 1/8-bit units
63 to 48  mb_index  raster index of the macroblock in the frame
========= ========= =================================================

The port keeps an expected index E, which is 0 at START. The set of
macroblock E is open from its first header until it closes. A header with
index I is handled as follows:

========================= =====================================================
case                      outcome
========================= =====================================================
I = E, not empty          a candidate of E; the set closes on its last flag or
                          with its third candidate
I = E, empty              the set of E closes; if it already held candidates
                          they are kept and HDR_ERR is set
I > E                     the set of E closes as it stands, and the sets of E+1
                          to I-1 close empty; HDR_ERR is set. The header is
                          then handled as the first header of I, or dropped
                          with its beats when I is not below W x H
I < E                     dropped with its 48 beats (none if empty); HDR_ERR
                          is set and no set changes
========================= =====================================================

When a set closes E advances to the next macroblock. Once the set of the
frame's last macroblock has closed, the prediction stream is not accepted
(ready low) until the next START. Inter candidates are numbered in the order
in which they were accepted into their set, so dropped headers take no
number. A fourth candidate of any macroblock but the frame's last therefore
finds its set closed and is dropped, a missing last flag is repaired by the
next macroblock's header, and a stream that ends with an open set on the
frame's last macroblock is closed by any header with an index of W x H or
more. Once the set of the frame's last macroblock has closed, the producer
must send nothing more for that frame: the port holds it, and the next START
takes it as that frame's stream, since a header carries no frame number. A
faulty stream never deadlocks the slots or the frame.

Each candidate takes one of the four slots of u_pred. The port takes a header
and then holds the stream (ready low) until it has acted on it, which waits
for a free slot and for room in the queue of closed sets, two macroblocks
deep. HDR_ERR is set when the port acts on the header. Slots of macroblock n are freed when they are no
longer needed: every inter candidate but the cheapest at the end of phase C,
and the cheapest at the end of its final pass. The predictions of macroblock
n+1 are therefore written only into slots that n no longer needs. The order
in which a source beat and a prediction beat of the same cycle are written is
free, since they go to different memories. Prediction beats yield to the
lane's own reads of u_pred, so ``ms_pred_ready`` can drop for a cycle in
mid-candidate.

Entropy-coder port
------------------

Each macroblock sends two record beats and then the levels of its blocks, two
beats a block: the Y2 block (16x16 and inter winners only), the 16 luma
blocks, the four U and the four V blocks. That makes 52 beats, or 50 for an
intra 4x4 winner. ``ec_last`` marks the final beat.

Record beat 0:

========== ========= ===================================================
bits       field     meaning
========== ========= ===================================================
15 to 0    mb_index  raster index of the macroblock
17 to 16   mb_type   0 intra 16x16, 1 intra 4x4, 2 inter
20 to 18   y_mode    16x16 mode 0 to 3, or 4 (B_PRED) for intra 4x4, 0 for inter
22 to 21   uv_mode   chroma mode 0 to 3, 0 for inter
24 to 23   candidate inter candidate in arrival order, 0 otherwise
25         has_y2    1 for 16x16 and inter winners
31 to 26   zero
63 to 32   cost      the winner's cost
79 to 64   mv_col    from the winner's header, 0 for intra
95 to 80   mv_row    from the winner's header, 0 for intra
97 to 96   ref_frame from the winner's header, 0 for intra
127 to 98  zero
========== ========= ===================================================

Record beat 1 holds the intra 4x4 submodes, subblock s in bits 4s+3 to 4s,
and is zero for other winners and above bit 63.

A level beat holds eight levels, sign-extended to 16 bits: zigzag position
8h + j of the block in bits 16j+15 to 16j of its beat h. Position 0 of a
luma block of a 16x16 or inter winner is always 0, since its DC is carried by
the Y2 block.

Frame-store port
----------------

Each macroblock sends the winner's reconstruction as 48 beats in the source's
layout, with ``fs_last`` on beat 47.

The two output ports are independent. Each has a FIFO of 16 beats, and the
final pass issues a block only when both FIFOs have room for its output, so
back-pressure on either port stretches the final pass and never corrupts or
drops a beat.

Register file
-------------

The register file is an AHB-Lite slave on ``hclk``. A transfer is taken when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. Only 32-bit word
transfers to word addresses are served: ``hsize`` of 2 (word) and
``haddr[1:0]`` of 0, to the word at ``haddr[11:2]``. Word reads complete with
no wait state. A word write to CTRL takes one wait state before its response,
OKAY or ERROR, and other word writes take none except as listed under
Requests that meet. Unmapped addresses read 0 and ignore word writes, with an OKAY
response.

Sub-word and misaligned transfers
   A transfer that is taken with ``hsize`` other than 2, or with
   ``haddr[1:0]`` other than 0, is refused with the two-cycle ERROR response
   (``hreadyout`` low and ``hresp`` high, then both high), at every address,
   mapped or not, for reads and writes alike. It changes nothing: no
   register, staged rate word, START, IRQ_STATUS bit or pending state moves,
   and it sets no interrupt. ``hrdata`` is not defined for software during a
   refused read. AHB-Lite drives only the addressed byte lanes of ``hwdata``
   in a byte or halfword write, so serving one as a word would fill the
   register's other fields with whatever the idle lanes carry.

   This rule came with revision 1 (ID bits 7 to 0 read 0x01). Revision 0
   takes every transfer as a word transfer to ``haddr[11:2]``, whatever
   ``hsize`` and ``haddr[1:0]`` say.

======= ============ ====== =====================================================
address register     access fields
======= ============ ====== =====================================================
0x000   ID           RO     bits 31 to 8 0x4D4401, bits 7 to 0 the revision: 0x00 in
                            release 1.0, 0x01 from release 1.1 (ID reads 0x4D440101)
0x004   CTRL         WO     bit 0 START: writing 1 starts a frame; reads 0
0x008   STATUS       RO     bit 0 BUSY, bit 1 CORE_RESET, bit 2 ROW_PENDING,
                            bit 3 START_PENDING
0x00C   IRQ_STATUS   RW1C   bit 0 FRAME_DONE, bit 1 TABLE_ERR, bit 2 START_ERR,
                            bit 3 HDR_ERR
0x010   IRQ_ENABLE   RW     bits 3 to 0, one for each IRQ_STATUS bit
0x014   FRAME_SIZE   RW     bits 7 to 0 width W in macroblocks (1 to 128),
                            bits 15 to 8 height H in macroblocks (1 to 255)
0x018   LAMBDA       RW     bits 15 to 0
0x020   Q_Y1_DC      RW     bits 15 to 0 recip, bits 31 to 16 bias
0x024   Q_Y1_AC      RW     as Q_Y1_DC
0x028   Q_Y2_DC      RW     as Q_Y1_DC
0x02C   Q_Y2_AC      RW     as Q_Y1_DC
0x030   Q_UV_DC      RW     as Q_Y1_DC
0x034   Q_UV_AC      RW     as Q_Y1_DC
0x038   DQ_Y1        RW     bits 8 to 0 DC factor, bits 24 to 16 AC factor
0x03C   DQ_Y2        RW     as DQ_Y1
0x040   DQ_UV        RW     as DQ_Y1
0x044   PERF_MB      RO     bits 15 to 0: the most clk cycles between the starts
                            of two consecutive macroblock evaluations in the
                            last frame (0 for a one-macroblock frame),
                            saturating at 0xFFFF
0x048   PERF_RECON   RO     bits 7 to 0: the longest intra 4x4 reconstruction
                            loop L of the last frame, in clk cycles,
                            saturating at 0xFF
0x800   RATE window  WO     word w of rate-table row r at 0x800 + 32r + 4w,
to                          bits 32w+31 to 32w of the row; reads 0
0xFFF
======= ============ ====== =====================================================

Bits that the table does not list read 0 and ignore writes.

Every register is 0 after ``hresetn`` except ID and STATUS, whose BUSY and
CORE_RESET follow the core throughout, so that START is refused after
``hresetn`` while the core still runs a frame or is in reset. PERF_MB and PERF_RECON are
measured by the sequencer during a frame and copied to the register file with
the frame-done event, so they are valid once FRAME_DONE is set. ``irq`` is
high when an IRQ_STATUS bit and its IRQ_ENABLE bit are both set, from a flop.

STATUS.BUSY is set from the cycle that START is accepted until the frame-done
event arrives, and also while the core reports a frame in progress.
CORE_RESET follows the synchronized core reset. ROW_PENDING is set from the
write of word 7 of a row until the core acknowledges the row. START_PENDING
is set from START until the core confirms or cancels it. The START request
reaches the core in the last cycle of its transfer, so with ``clk`` faster
than ``hclk`` a frame can start, and source beats be taken, before the
transfer completes on the bus.

Rate-table writes
   Words are staged in ``hclk`` flops. Writing word 7 of a row sends the
   eight staged words to the core, which writes the row into u_rate and
   acknowledges. Words not written since the last row keep their staged
   value, and words never written after power-up are undefined. The staging
   flops have no reset.

Requests that meet
------------------

=================================================== =============================================
case                                                outcome
=================================================== =============================================
rate-table write while BUSY, START_PENDING or       two-cycle ERROR response, nothing changes,
CORE_RESET                                          TABLE_ERR set in the first cycle of the
                                                    ERROR response
rate-table write while ROW_PENDING                  wait states until the pending row is
                                                    acknowledged (about eight hclk cycles at
                                                    the rated clocks), then taken as usual
START while BUSY, START_PENDING or CORE_RESET, or   two-cycle ERROR response, no frame starts,
with W of 0 or above 128 or H of 0                  START_ERR set in the first cycle of the
                                                    ERROR response
START while ROW_PENDING                             wait states until the row is acknowledged
                                                    (about eight hclk cycles at the rated
                                                    clocks)
configuration write (0x014 to 0x040) while          wait states until the core confirms or
START_PENDING                                       cancels the START; the write then applies
                                                    to the next frame
configuration write while BUSY                      accepted at once; applies to the next frame
hresetn during a START transfer                     the frame starts on the complete old
                                                    configuration, or no frame starts; never on
                                                    reset or mixed values
hresetn during a row transfer                       the staged row is written intact or not at
                                                    all
rst_n during a row transfer                         the row may or may not be written;
                                                    ROW_PENDING clears; software reloads the
                                                    tables after a core reset
rst_n during a START transfer or a frame            the START or the frame is abandoned and no
                                                    frame runs after the reset; STATUS shows
                                                    CORE_RESET alone, then 0; FRAME_DONE is
                                                    not set. A frame whose last output beat
                                                    is taken less than five clk cycles
                                                    before rst_n falls, or after it falls,
                                                    may or may not set FRAME_DONE (at the
                                                    rated clocks: three in a zero-delay
                                                    simulation, and two more where a
                                                    synchronizer resolves an hclk cycle
                                                    late). The reset never sets START_ERR:
                                                    a START that the core has not yet taken,
                                                    or is copying and checking, is dropped
                                                    without an answer, and one that it has
                                                    confirmed is abandoned with its frame.
                                                    A START that the core refused just
                                                    before the reset sets START_ERR if the
                                                    refusal reaches hclk before CORE_RESET
                                                    does; that order is free
rst_n in mid-traffic                                ready and valid drop at the first edge of
                                                    the synchronized reset; no beat is taken
                                                    or offered until the lane is idle again
a source and a prediction beat in one cycle         both taken; the order is free
IRQ_STATUS write 1 and a new event in one cycle     the event wins and the bit stays set
sub-word or misaligned transfer while BUSY,         two-cycle ERROR response at once, with no
START_PENDING or CORE_RESET, to any address         wait state; nothing changes, and neither
                                                    TABLE_ERR nor START_ERR is set
sub-word or misaligned transfer while ROW_PENDING   two-cycle ERROR response at once, with no
                                                    wait state; nothing changes; the pending row
                                                    is acknowledged as usual
sub-word or misaligned transfer taken in the cycle  two-cycle ERROR response; the word write
that completes a word write                         completes as usual
transfer in its data phase when ``hresetn`` falls,  HREADYOUT high and OKAY from the first
with wait states or an ERROR response               rising edge of ``hclk`` that sees
                                                    ``hresetn`` low, so the master sees the
                                                    transfer end at the second. A
                                                    configuration or rate-table word is
                                                    written only if its wait states end by
                                                    the first such edge; a START behind
                                                    ROW_PENDING can still be taken up to the
                                                    second
transfer while ``hresetn`` is low, up to the        OKAY with no wait state; the register
second rising edge of ``hclk`` that sees it low     file serves it as if ``hresetn`` were
                                                    high and takes its reset values at the
                                                    third such edge, so a read returns its
                                                    register, a START taken at the first
                                                    such edge may still start its frame, and
                                                    any other write is written only if it
                                                    needs no wait state and is taken at the
                                                    first
transfer while ``hresetn`` is low, from the third   OKAY with no wait state, and nothing
rising edge of ``hclk`` that sees it low            changes, for word and sub-word transfers
                                                    alike
sub-word or misaligned transfer in the first cycle  two-cycle ERROR response, nothing changes
after ``hresetn`` or ``rst_n`` is released
=================================================== =============================================

Figures that the testbench prints
---------------------------------

The sustained workload run prints ``FIGURE cycles_per_mb N``, the
steady-state cycles between the first record beats of consecutive
macroblocks on the entropy-coder port with every stream valid and every
output ready, and ``FIGURE recon_gap_cycles N``, the longest intra 4x4
reconstruction loop L that the testbench measured in the run. The testbench
also holds PERF_MB to its own port measurement.

L is measured by a loop monitor that the RTL runs bind into the lane. It
watches the beats where they enter the forward transform, together with the
tag that travels beside each beat, and counts the cycles from the last
candidate beat of a subblock (submode 9, second beat) to the first beat of
the next subblock. That first beat must carry the predictor's output for
submode 0 of the next subblock, requested two cycles before. Both ends of the
loop are the same number of stages after the sequencer issues the beat, so
the measurement and PERF_RECON count the same interval and must be equal,
with no offset.

========================== =====================================================
check                      fails the run when
========================== =====================================================
loop bound                 any L exceeds the bound given in the specification,
                           section Evaluation order and cycle budget
loop count                 a frame that reaches FRAME_DONE shows other than 15
                           loops for each macroblock
PERF_RECON                 PERF_RECON, read after FRAME_DONE, differs from the
                           worst L of that frame
loop order                 a subblock begins without its prediction, or does
                           not follow the subblock before it
shared total adder         an accumulated item and the intra 4x4 total claim the
                           cost accumulator's total adder in the same cycle
========================== =====================================================

The monitors reach signals inside the lane, which a flattened netlist does not
have, so they are built into the RTL runs only. A build without them takes
recon_gap_cycles from PERF_RECON, says so in its log, and still fails a frame
whose PERF_RECON exceeds the bound.
