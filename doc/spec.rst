Merrickite-MD specification
===========================

Merrickite-MD (``md_lane``) is the mode-decision lane of a real-time VP8
encoder. For every 16x16 macroblock it evaluates the ten intra 4x4 submodes
subblock by subblock with sequential reconstruction, the four intra 16x16 luma
modes with the Walsh-Hadamard (Y2) DC path, the four chroma modes and up to
three inter candidates from motion search. It keeps the candidate with the
lowest cost D + lambda*R, sends the winner's record and quantized coefficients
to the entropy coder, and sends the winner's reconstruction to the frame-store
writer. Two lanes serve a SoC, one per 1080p60 stream.

The block is one flat ASAP7 macro closed at 1.0 GHz at the SS corner (0.63 V,
100 C). Port formats, registers and the outcome of every request that can meet
another on one resource are in the interface specification
("Merrickite-MD interface"). The untimed reference model (model/md_model.py) computes
exactly what this document defines, and the testbench checks the RTL against
it beat by beat.

Normal operation
----------------

Software programs the frame size, lambda and the quantizer registers, loads
the rate tables through the rate-table window while the lane is idle, and
writes START. The lane then processes the frame's macroblocks in raster order.
For each macroblock it takes 48 source beats on the motion-search source
stream and, on the prediction stream, up to three inter candidates (a header
beat and 48 prediction beats each) or one empty header. It emits one record
and the quantized coefficients of the winner on the entropy-coder port and the
48 beats of reconstructed pixels on the frame-store port. When the last
macroblock's final beats have been accepted on both output ports the frame is
done, FRAME_DONE is set and the interrupt is raised if enabled.

The source and predictions of macroblock n+1 stream in while macroblock n is
evaluated. Intra prediction of macroblock n needs the reconstruction of
macroblock n-1, so the evaluation of n starts once the final pass of n-1 has
finished.

Data layout
-----------

A beat carries two rows of one 4x4 block, eight pixels. Byte k of a beat
(bits 8k+7 to 8k) is the pixel in row 2h + k/4 and column k mod 4 of the
block, where h is 0 for the first beat of the block and 1 for the second.
Blocks come in a fixed order: the 16 luma subblocks in raster order (subblock
s covers rows 4*(s/4) to 4*(s/4)+3 and columns 4*(s mod 4) to 4*(s mod 4)+3),
then the four U blocks and the four V blocks, each in raster order of their
8x8 plane. Block index b runs from 0 to 23 (Y 0 to 15, U 16 to 19, V 20 to
23), and beat 2b + h of a macroblock is beat h of block b.

Coefficients are handled in zigzag order. Zigzag position p holds the raster
coefficient ``zigzag[p]``:

======== == == == == == == == == == == == == == == == ==
p         0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
raster    0  1  4  8  5  2  3  6  9 12 13 10  7 11 14 15
band      0  1  2  3  6  4  5  6  6  6  6  6  6  6  6  7
======== == == == == == == == == == == == == == == == ==

Raster coefficient index i is row i/4 and column i mod 4 of the transform
output.

Block types follow VP8: type 0 is a luma block whose DC is carried by the Y2
block, type 1 is the Y2 block, type 2 is a chroma block and type 3 is a luma
block that codes its own DC (intra 4x4). A block's first coded position is 1
for type 0 and 0 for the others.

Arithmetic
----------

All intermediate values are signed integers wide enough to be exact unless a
width is stated (the dequantized values and the inverse transforms keep the
16-bit storage of RFC 6386), and ``>>`` is an arithmetic shift (rounding towards minus
infinity). The transforms, dequantization and the reconstruction clamp are
those of the VP8 bitstream specification (RFC 6386, "VP8 Data Format and
Decoding Guide", section 14) and of the VP8 encoder's forward transforms that
pair with them. They are restated here because bit-exactness depends on every
term.

Residual
   ``r = source - prediction`` for each pixel, from -255 to 255.

Forward DCT
   First a pass over each row of the residual, with inputs x0 to x3:

   - a = (x0 + x3) * 8, b = (x1 + x2) * 8, c = (x1 - x2) * 8, d = (x0 - x3) * 8
   - t0 = a + b, t2 = a - b
   - t1 = (c * 2217 + d * 5352 + 14500) >> 12
   - t3 = (d * 2217 - c * 5352 + 7500) >> 12

   Then a pass over each column of that result, with inputs t0 to t3 from
   rows 0 to 3:

   - a = t0 + t3, b = t1 + t2, c = t1 - t2, d = t0 - t3
   - row 0: (a + b + 7) >> 4, row 2: (a - b + 7) >> 4
   - row 1: ((c * 2217 + d * 5352 + 12000) >> 16) + (1 if d is not 0, else 0)
   - row 3: (d * 2217 - c * 5352 + 51000) >> 16

   Coefficients lie within -2048 to 2047 and are held in 12 bits.

Forward WHT
   The input is the DC coefficient of each of the 16 luma subblocks, subblock
   s at row s/4 and column s mod 4. First a pass over each row, with inputs
   x0 to x3:

   - a = (x0 + x2) * 4, d = (x1 + x3) * 4, c = (x1 - x3) * 4, b = (x0 - x2) * 4
   - t0 = a + d + (1 if a is not 0, else 0), t1 = b + c, t2 = b - c, t3 = a - d

   Then a pass over each column, with inputs t0 to t3 from rows 0 to 3:

   - a = t0 + t2, d = t1 + t3, c = t1 - t3, b = t0 - t2
   - u0 = a + d, u1 = b + c, u2 = b - c, u3 = a - d
   - each u is increased by 1 if it is negative
   - row k of the output is (uk + 3) >> 3

   Y2 coefficients lie within -16384 to 16383 (15 bits).

Quantization
   ``level = sign(x) * min(2047, (|x| * recip + bias) >> 16)``, with the
   16-bit unsigned recip and bias of the block's plane and of DC (raster
   position 0) or AC. Levels are 12-bit signed values from -2047 to 2047. No
   dead zone or rounding other than bias is applied.

Dequantization
   ``dq = wrap16(level * factor)``, where factor is the 9-bit dequantization
   factor of the plane and position, and wrap16 keeps the low 16 bits as a
   signed value (RFC 6386, section 14.1, stores dequantized values in 16-bit
   signed integers).

Distortion
   ``SSE = sum of (x - dq)^2`` over the block's coded positions, in the
   transform domain: positions 1 to 15 for type 0 and all 16 for the other
   types. For type 0 the DC is carried, and its error counted, by the Y2
   block. The sum is exact (36 bits suffice).

Inverse WHT
   A pass over each column of the 16 dequantized Y2 values (inputs w0 to w3
   from rows 0 to 3):

   - a = w0 + w3, b = w1 + w2, c = w1 - w2, d = w0 - w3
   - rows 0 to 3: a + b, c + d, a - b, d - c

   then a pass over each row (inputs v0 to v3):

   - a = v0 + v3, b = v1 + v2, c = v1 - v2, d = v0 - v3
   - columns 0 to 3: (a + b + 3) >> 3, (c + d + 3) >> 3, (a - b + 3) >> 3,
     (d - c + 3) >> 3

   Output raster position s is the DC of luma subblock s. As in RFC 6386,
   the first pass and the outputs are stored as 16-bit signed values, so each
   of them is wrapped to 16 bits.

Inverse DCT
   With C = 20091 and S = 35468, a pass over each column (inputs y0 to y3
   from rows 0 to 3):

   - a = y0 + y2, b = y0 - y2
   - c = ((y1 * S) >> 16) - (y3 + ((y3 * C) >> 16))
   - d = (y1 + ((y1 * C) >> 16)) + ((y3 * S) >> 16)
   - rows 0 to 3: a + d, b + c, b - c, a - d

   then the same butterfly over each row, with the result of each column
   ``(value + 4) >> 3``. The inputs, the first pass and the outputs are
   16-bit signed values as in RFC 6386, so the first pass and the outputs are
   wrapped to 16 bits. For a type 0 block the DC input is the inverse WHT
   output for that subblock, in place of its own (zero) DC.

Reconstruction
   ``recon = clamp(prediction + residual, 0, 255)`` for each pixel.

Intra prediction
----------------

Prediction follows RFC 6386, section 12. The 16x16 luma modes are DC_PRED (0),
V_PRED (1), H_PRED (2) and TM_PRED (3), the chroma modes use the same numbers,
and the intra 4x4 submodes are B_DC_PRED (0), B_TM_PRED (1), B_VE_PRED (2),
B_HE_PRED (3), B_LD_PRED (4), B_RD_PRED (5), B_VR_PRED (6), B_VL_PRED (7),
B_HD_PRED (8) and B_HU_PRED (9), each with the filters that the RFC gives.

The edges of macroblock (row r, column c) are the reconstructed bottom row of
the macroblock above (A, 16 luma and 8 pixels each for U and V), the
reconstructed right column of the macroblock to the left (L), and the
above-left corner pixel (P) of each plane. Luma also needs the four
above-right pixels (AR), which are the first four pixels of the bottom row of
macroblock (r-1, c+1).

Frame edges
   - In macroblock row 0, A, AR and P are 127 in every plane.
   - In macroblock column 0, L is 129, and P is 129 when r > 0.
   - In the rightmost column (c = W-1) with r > 0, AR is four copies of the
     last pixel of A (luma pixel 15).

DC_PRED (16x16 and chroma) averages only the edges inside the frame. With
both A and L the luma value is (sum A + sum L + 16) >> 5, with one of them
(sum + 8) >> 4, and with neither 128. Chroma uses (sum + 8) >> 4, (sum + 4)
>> 3 and 128. V_PRED, H_PRED and TM_PRED use the edge values above as they
stand, and TM_PRED is clamp(L[y] + A[x] - P, 0, 255).

Intra 4x4 neighbours
   Subblock s (row i = s/4, column j = s mod 4) takes its above row from the
   bottom row of subblock s-4, or from A[4j..4j+3] when i = 0, and its left
   column from the right column of subblock s-1, or from L[4i..4i+3] when
   j = 0. Its corner is pixel (3,3) of subblock s-5, or A[4j-1] when i = 0
   and j > 0, or L[4i-1] when j = 0 and i > 0, or P for subblock 0. Its
   above-right four pixels come from the bottom row of subblock s-3 when
   i > 0 and j < 3, from A[4j+4..4j+7] when i = 0 and j < 3, and from AR for
   every subblock with j = 3 (VP8 reuses the row above the macroblock there).
   Every neighbour is a reconstructed pixel of the intra 4x4 winners chosen so
   far. B_DC_PRED always uses its edges as they stand, (sum of the 4 above and
   4 left + 4) >> 3, frame-edge values included.

Rate estimate
-------------

Token costs are 8-bit values in 1/8-bit units, loaded by software into the
rate-table SRAM per frame. A cost set holds the 12 token costs for one block
type, band and context: ZERO (0), ONE (1), TWO (2), THREE (3), FOUR (4), CAT1
to CAT6 (5 to 10) and EOB (11). A level's token and extra bits are:

=========== ====== ===== ========== ======
abs(level)  token  extra abs(level) extra
=========== ====== ===== ========== ======
0 to 4      0 to 4 0     19 to 34   4
5 to 6      5      1     35 to 66   5
7 to 10     6      2     67 to 2047 11
11 to 18    7      3
=========== ====== ===== ========== ======

(CAT4 is token 8, CAT5 token 9 and CAT6 token 10.) Each extra bit costs 8 and
the sign of a non-zero level costs 8.

For a block with levels v[p] in zigzag order, first coded position f and
end of block e (one past the last non-zero level, or f if none), the rate is
the sum over p from f to e-1 of cost(type, band[p], ctx[p], token(v[p])) plus
the extra-bit and sign costs, plus cost(type, band[e], ctx[e], EOB) when e is
below 16. The context of position f is the number of its above and left
neighbour blocks whose non-zero flag is set (0, 1 or 2). The context of every
later position is 0 after a zero level, 1 after a level of magnitude 1, and 2
otherwise. Because the EOB token only ever follows a non-zero level or stands
at f, software can fill context 0 of every band that is never first with the
costs of the VP8 token tree that skips the EOB branch, and the estimate is
then the VP8 token cost of the block.

The non-zero flag of a block is set when any of its coded levels is non-zero.
Inside a candidate the neighbours are that candidate's own blocks. Across the
macroblock's top and left edges they are the winners of the macroblocks above
and to the left, held per column (4 luma, 2 U, 2 V and 1 Y2 flag, 9 bits a
column) and per row. Flags outside the frame are 0. The Y2 flag of a
neighbour that had no Y2 block (an intra 4x4 winner) is the one it inherited,
as in VP8. The lane takes every macroblock as coded, with no skip flag.

Mode costs are context-free, one per-frame cost a mode. In particular each
intra 4x4 submode has one cost, without the above and left submode context
that VP8 uses on key frames, so the key-frame submode rate is an estimate.

Cost and decision
-----------------

The cost of an item with distortion D and rate R is
``sat32(D + ((lambda * R) >> 8))``, where lambda is the 16-bit register value
and sat32 saturates at 2^32 - 1. Candidate costs are saturating sums of items:

============= ==========================================================
candidate     items
============= ==========================================================
16x16 mode m  16 type 0 blocks, the Y2 block, and (0, luma cost of m)
chroma mode u 4 U and 4 V type 2 blocks, and (0, chroma cost of u)
intra 4x4     for each subblock the cheapest of its 10 submodes, each
              item being (D, token rate + submode cost), and
              (0, B_PRED cost)
inter k       16 type 0 blocks, the Y2 block, 8 type 2 blocks, and
              (0, inter cost + the header's motion-vector rate)
============= ==========================================================

The intra cost is sat32(min(best 16x16, intra 4x4) + best chroma). The winner
is the cheapest of intra, inter 0, inter 1 and inter 2. Every tie goes to the
earlier one: 16x16 before intra 4x4, lower mode numbers first, intra before
inter, and inter candidates in the order that they arrived.

The intra 4x4 submodes of subblock s are evaluated with the reconstruction of
the winners of subblocks 0 to s-1 as neighbours, and the winner of s is
reconstructed before s+1 is predicted. This is VP8's sequential
reconstruction, and it makes the intra 4x4 cost the sum of the chosen
subblocks' items.

Outputs of the winner
---------------------

The winner's record and levels go to the entropy coder and its reconstruction
to the frame store (formats in "Merrickite-MD interface"). For a 16x16 or inter winner
the levels are the Y2 block's, the 16 type 0 blocks' (position 0 sent as 0)
and the 8 chroma blocks'. Its luma reconstruction uses the inverse WHT of the
dequantized Y2 levels as each subblock's DC. For an intra 4x4 winner the
levels and reconstruction are those of the chosen submodes, with the best
chroma mode's chroma. The winner's non-zero flags update the context store,
and its reconstruction becomes the left edge of the next macroblock and,
through the edge SRAMs, the above edge of the macroblock below.

Evaluation order and cycle budget
---------------------------------

The lanes process 4x4 blocks at ``COEFF_LANES`` coefficients a cycle, so a
block takes 16/``COEFF_LANES`` beats, two at the built value of 8. Lane j
takes zigzag positions j and j + 8, so its token-cost multiplexer spans at
most two bands. Token costs for the lanes come from a flop bank that holds
the 288 costs (8 bands, 3 contexts, 12 tokens) of one block type, loaded from
the rate-table SRAM in 12 reads. The evaluation is ordered by block type, so
that the bank is loaded three times a macroblock and the load for phase A of
the next macroblock is hidden under phase F.

===== ========== ============================================== ===================
phase block type work                                           beats at 8 lanes
===== ========== ============================================== ===================
A     0          16 Y blocks of each 16x16 mode and inter        224
                 candidate; Y2 blocks in the serial Y2 unit
C     2          8 chroma blocks of each chroma mode and inter   112
                 candidate
D     3          16 subblocks, 10 submodes each, then the        16 x (20 + L)
                 winner's reconstruction
F     none       final pass of the winner                       max(96, beats) + 22
===== ========== ============================================== ===================

L is the intra 4x4 reconstruction loop, from the last candidate beat of one
subblock to the first predicted beat of the next. It is bounded at 32 cycles.
Its stages are predict and residual, forward DCT rows, column pass, quantize,
dequantize with error and square, sums and rate, lambda*rate and add,
compare, then the winner's inverse DCT, add and clamp, and the neighbour
update. Each pending submode's levels and dequantized coefficients travel
with its cost, so nothing is recomputed after the compare. The winner's
prediction is requested from the predictor again, whose neighbours are
unchanged until the winner is committed. The inverse transform takes a block
every two cycles, so it starts as soon as the winner is known and receives
the prediction two cycles later. The built loop is 26 cycles.

The Y2 block of each 16x16 mode and inter candidate is handled serially in
phase A. The unit collects the 16 DC terms, runs the forward WHT, quantizes
and dequantizes, adds the Y2 error and rate to the candidate, and reads its
type 1 token costs from the rate-table SRAM directly, one coefficient a
cycle. It keeps the Y2 levels of the best 16x16 mode and of each inter
candidate (4 sets of 16 12-bit levels), so that the final pass sends them and
dequantizes them again for the inverse WHT without a second DC pass. Its 17
serial reads hold the rate-table port, so the schedule reserves that window
before the type 2 bank load.

The macroblock count for c coefficient lanes, with three inter candidates,
beats per block B = 16/c and bank loads of 12 reads:

- phase A: 7 candidates x 16 blocks x B, plus the Y2 tail and the type 2 load
- phase C: 7 x 8 x B, plus the type 3 load
- phase D: 16 x (10 x B + L)
- phase F: max(96, 24 x B + 2) + 22, which hides the next type 0 load

============= ===== ===== ===== ===== ===============
lanes (B)     A     C     D     F     total, about
============= ===== ===== ===== ===== ===============
16 (1)        112   56    16x36 118   1,000
8 (2)         224   112   16x46 118   1,220
4 (4)         448   224   16x66 118   1,900 to 1,960
============= ===== ===== ===== ===== ===============

At 4 lanes the column pass leaves a block over four beats, so L is at least
26 and the total is at the limit of 1,900 cycles. The testbench's workload
run measures 1,218 cycles at 8 lanes, with L = 26. Above 8 lanes phases A, C
and F are limited by the 64-bit SRAM ports to 8 pixels a cycle. The built
value is 8 because 4 lanes miss the cycle budget. The counts for 4 and 16
lanes in the table are estimates from this formula, and neither was
synthesized. The testbench measures the steady-state cycles a macroblock
(FIGURE cycles_per_mb) and the worst L (FIGURE recon_gap_cycles).

Size as built
-------------

The frozen RTL synthesizes to 81,358 cells, of which 25,138 are registers and
252 are clock gates, beside the eight SRAM macros (run "frozen pass" in the
run records, synthesis at SS). This is the design's size. It is over the
planned 50,000 cells and under the 100,000-cell ceiling. Placement, scan,
the clock tree and repair bring the routed block to about 101,500 cells.

================== ========= =================================================
unit               registers function
================== ========= =================================================
u_recon_path       5,104     reconstruction path and inverse transform
u_rate_est         3,937     rate estimate and token-cost bank
u_out_port         3,338     entropy-coder and frame-store ports
u_y2_unit          3,126     serial Y2 unit
u_intra_pred       1,738     intra predictor
u_quant            1,656     quantizer lanes
u_ahb_regs         1,229     register file and configuration shadow
u_cost_acc         1,028     cost accumulator and decision
u_ms_port          884       motion-search port
u_mode_seq         819       sequencer
SRAM wrappers      1,424     the eight macros' read and write registers
u_fwd_xform        476       forward transform
other              379       beat tags, top-level holding, reset synchronizer
================== ========= =================================================

The lane pipeline never stalls. The sequencer issues a beat only when every
resource that the beat will reach is free at the cycle it reaches it, and the
final pass issues each block only with room for its output in both output
FIFOs. Every latency is therefore fixed. The sequencer's advance is decoded
one cycle early and registered in a copy for each lane.

Memories
--------

============== =============== ===========================================
instance       macro           contents
============== =============== ===========================================
u_edge_y0      fakeram7_128x64 word c: luma pixels 0 to 7 of the bottom row
                               of macroblock column c, byte k = pixel k
u_edge_y1      fakeram7_128x64 word c: luma pixels 8 to 15
u_edge_u       fakeram7_128x64 word c: the 8 U pixels of the bottom row
u_edge_v       fakeram7_128x64 word c: the 8 V pixels
u_src0, u_src1 fakeram7_128x64 words 0 to 47: source beats of one
                               macroblock (ping-pong); 48 to 79: intra 4x4
                               winners' reconstruction, word 48 + 2s + h;
                               80 to 127: their levels, three words a
                               subblock (word 80 + 3s + i holds bits 64i+63
                               to 64i of the 192-bit vector whose bits
                               12p+11 to 12p are level p)
u_pred         fakeram_256x64  four slots of 48 words, slot k at 48k +
                               beat; 192 to 255 unused
u_rate         fakeram7_64x256 rows 0 to 47: token cost sets, as below;
                               row 48: mode costs
============== =============== ===========================================

Cost set number ``n = 24 * type + 3 * band + ctx`` lies in row n/2, in bits
95 to 0 for even n and 191 to 96 for odd n, token t at bits 8t+7 to 8t of
that half. Bits 255 to 192 of rows 0 to 47 are unused. Row 48 holds the mode
costs: byte 0 to 9 the submodes B_DC_PRED to B_HU_PRED, bytes 10 to 13 the
16x16 modes DC_PRED to TM_PRED, byte 14 B_PRED, bytes 15 to 18 the chroma
modes, byte 19 the inter mode. Rows 49 to 63 are unused.

Every macro input comes from a flop and every read is registered next to the
macro. The width limit is 2,048 pixels (128 macroblock columns). The
above-left pixels of column c+1 are saved in flops when the above row of
column c is read, before column c is overwritten by the current row. The
predictions of macroblock n+1 are written only into slots that macroblock n
no longer needs, and the inter winner's slot is kept until its final pass.

Clocks and resets
-----------------

``clk`` (1.0 GHz) clocks the lane and every SRAM. ``hclk`` (500 MHz,
asynchronous) clocks the register file. Every transfer between the two is a
four-phase handshake through two-flop synchronizers, so a pulse is never
missed and a reset of one side leaves no stale toggle. Each receiving side
clears its half when it sees the far side's synchronized reset.

Every functional flop with a reset uses a synchronous one, because ASAP7's
scan flops have no asynchronous reset. Pipeline data registers whose contents
are qualified by a valid bit have no reset. The rate-table row staging flops
have no reset and load only on a word write, through enables without a reset
term, so that a fabric reset during a row transfer cannot tear the row that
the core is writing.

``rst_n`` is synchronized on both edges by ``reset_sync``. Its first output
clears the ready and valid output flops at a clock edge, and the rest of the
core is reset one cycle later, so no beat is taken or offered while the logic
behind a port is in reset and no port output changes between clock edges. In
``test_mode`` the synchronizer is bypassed so that the tester controls the
reset. ``hresetn`` may be asserted at any time but is released on an
``hclk`` edge by the AHB system. ``fabric_reset_sync`` passes the assertion
through a two-flop synchronizer and a kept gate that the synchronizer holds
low, so the register file takes its reset values at the third rising edge of
``hclk`` that sees ``hresetn`` low, and no register of the register file and
no clock-gate enable sees the pin change between edges. The reset crosses to ``clk`` from a register
(``fabric_reset_q``). The release passes the gate at once, so a transfer in
the first cycle after ``hresetn`` rises is served, and it clears the
synchronizer at the next edge. A separate flop of ``fabric_reset_sync``
(``bus_reset_q``) takes the pin at every edge and feeds only the bus outputs:
``ahb_hreadyout`` is forced high and ``ahb_hresp`` low from the first edge that
sees ``hresetn`` low until the first edge after its release, as AHB-Lite
requires of a slave in reset, while the register file's own state runs on
until the third edge. In ``test_mode`` the pin drives the reset directly. Each clock gate's enable is its functional enable OR its
domain's reset, so gated flops see a clock edge while reset is held.

========= ======================= ==========================================
reset     minimum length          what it does alone
========= ======================= ==========================================
rst_n     16 cycles of clk        The lane returns to idle: the frame in
                                  progress is abandoned, FIFOs and the
                                  candidate queue are emptied, both ports
                                  drop ready and valid. SRAM contents,
                                  including the rate tables, are kept but a
                                  row transfer in flight may or may not have
                                  been written. ahb_regs sees CORE_RESET,
                                  clears its busy state and any pending row
                                  or START handshake, and rejects START and
                                  rate-table writes with ERROR until the
                                  core is out of reset.
hresetn   10 cycles of hclk       ahb_regs returns to its reset values and
                                  drops irq. The core clears its half of
                                  every handshake. A START whose copy has
                                  not yet been confirmed is cancelled (see
                                  below); a frame already running finishes
                                  with its shadow configuration, and its
                                  frame-done event is not delivered.
========= ======================= ==========================================

The minimum lengths cover the two-flop synchronizers in both directions, the
reset pipeline of the core, the clock-gate latches and one gated edge, and
for ``hresetn`` the two edges of its own synchronizer. ``hresetn`` must stay
high for at least two cycles of ``hclk`` after its release before it is
asserted again, so that the release has cleared that synchronizer and its
output has settled. Both
resets may be asserted together, in any order.

A START request is confirmed by the core only after the copy: it copies the
configuration into its shadow registers when it sees the synchronized
request, waits four cycles of ``clk``, and starts the frame only if the
synchronized fabric reset has not been asserted since the request was seen.
Otherwise the copy is discarded and no frame starts. So a frame never starts
on reset values or on a mix of old and new values.

The core's answer to a START (confirmed, or refused while busy or with a row
in flight) is written in the cycle in which its acknowledge rises and has no
reset, because the register file reads it while the acknowledge's
synchronized copy is high, which can outlast a core reset by two ``hclk``
edges. A core reset gives no answer of its own, so it never sets START_ERR
(doc/interface.rst, Requests that meet).

Scan and clock gating
---------------------

The block has full scan in 16 chains, each within one clock domain, stitched
by location in the layout. Clock gates (the kit's ICGx1 cell behind
``clock_gate``) sit on the table bank, the context store, the Y2 stores, the
register file and the units that are idle in some phases, with their test
enable on ``scan_en``. In shift mode both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` high.

Power-recovery derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The power-recovery derivative is release 1.2's design and outline with the
clocks of idle registers and of the SRAM macros gated. Its RTL is release
1.1's patched sources with lp/rtl.patch applied after the ECO's patches, for
power alone, so function, cycle counts, clocks, modes, ports and pins are
unchanged and the testbench is release 1.1's. It is built under the flow
variant ``lp`` with the settings in flow/lp/ on release 1.2's outline, plan
and power grid, and its power at the bench workload must be at most 45 mW.

Release 1.2 draws 66.7 mW at the workload (sign-off power at TT, split by
scripts/power_breakdown.py):

=================================================== ======= =======
group                                               cells   mW
=================================================== ======= =======
analysis power added for each macro                 8       18.00
macros' Liberty power, clock pin on every edge      8       22.59
flops on a free-running clock                       10,384  13.51
flops behind clock gates                            14,754  1.81
clock gates                                         252     0.11
clock buffers and inverters                         1,508   6.70
the rest (logic, buffers, hold cells)               72,618  3.99
=================================================== ======= =======

Each macro's Liberty charges about 2.69 pJ on every clock edge whatever
``ce_in`` is, so 21.5 mW of the macro power is spent at access duties of
0.1% (each edge SRAM), 18.8% (``u_src0``, ``u_src1``), 23.2% (``u_pred``) and
10.7% (``u_rate``). The free-running flops are mostly pipeline registers that
load on every edge while their stage is empty.

Each SRAM wrapper has three gates. ``macro_ce`` still loads on every edge,
so the macro gate closes again in the cycle after an access.

=================== ============== ===================== =======================
gate                enable         registers             opens
=================== ============== ===================== =======================
``u_input_gate``    ``ce``         write enable,         in each cycle with an
                                   address, write data   access
``u_macro_gate``    ``macro_ce``   the macro's clock     in the cycle in which
                                                         the macro samples it
``u_read_gate``     ``read_done``  read register (64 or  in the cycle after a
                                   192 bits)             read
=================== ============== ===================== =======================

The read register already loaded only after a read, so its gate replaces
its enable muxes and it holds its value in both designs. The read latency
stays three cycles.

Pipeline registers of ``clk`` that loaded on every edge are gated where the
workload shows their stage empty. Each gate serves at least 32 flops, and its
enable comes straight from a flop of its own that loads the same next value
as the stage valid or phase that it copies, OR'ed with the unit's reset so
that reset flushes the stages as before. Test enable is ``scan_en``.

======================= ================ ===== ======================= ======
group                   unit             flops enable flop             open
======================= ================ ===== ======================= ======
quant_stage1            u_quant          568   ``stage1_open``         48.7%
quant_stage2            u_quant          256   ``stage2_open``         48.7%
quant_stage3            u_quant          360   ``stage3_open``         48.7%
quant_stage4            u_quant          472   ``stage4_open``         48.7%
forward_row             u_fwd_xform      200   ``row_open``            48.7%
forward_column          u_fwd_xform      192   ``column_open``         48.7%
y2_serial               u_y2_unit        427   ``serial_open``         11.1%
wht_forward_row         u_y2_unit        228   ``row_open``            0.5%
wht_forward_column      u_y2_unit        240   ``coefficient_open``    0.5%
y2_final                u_y2_unit        76    ``final_open``          1.2%
cost_tree2              u_cost_acc       69    ``tree2_open``          45.4%
cost_tree3              u_cost_acc       36    ``tree3_open``          45.4%
cost_product            u_cost_acc       63    ``m2_open``             24.0%
cost_item               u_cost_acc       38    ``m3_open``             24.0%
rate_stage2             u_rate_est       235   ``s2_open``             45.4%
rate_stage3             u_rate_est       45    ``s3_open``             45.4%
inverse_row_product     u_recon_path     276   ``row_pass_q``          5.5%
======================= ================ ===== ======================= ======

The open share is that of the bench workload's cycles after reset. Each
quantizer stage and the forward transform open in the cycle after their
input stage's valid, the Y2 groups while the serial unit is busy or in its
forward and final passes, the cost and rate stages one and two cycles after
their first stage's valid, and the inverse transform's row products in the
two cycles of each block's row pass. The quantizer's first stage takes its
input valid from a flop outside the unit, so ``u_qin_valid_next``, a copy of
the quantizer-input valid line one stage shorter, gives it that valid a
cycle early. lp/gated_groups.tsv lists every group with its registers.

The following are left on the free clock. ``u_ahb_regs`` runs on ``hclk``
and holds the rate-table staging, which must survive ``hresetn``.
``u_ms_port`` captures port data on conditions taken from the port. The
inverse WHT of the Y2 unit recomputes its held output from the held
dequantized block on every edge, and that output is read after the pass, so
its stages are not gated. The first stages of the cost accumulator and rate
estimate, the forward transform's butterfly register and the output-port
data registers load with a valid that comes from another unit in the same
cycle, and groups of fewer than 32 flops stay as they are.

A gated register keeps an old value where it used to load a new one. Each
group therefore has a property, proved at small depth, that nothing reads
it while its gate is closed, and a four-state simulation of the bench's runs
forces every group to X in each cycle after its gate closes and allows no X
on an output while its valid is high (runs/power.rst). The read and macro
groups hold by function, so they are proved equal to the ungated design at
their wrapper's ports and are not forced. 33 of the 41 groups have their
proof, and the eight others are open (runs/power.rst).

The gated design synthesizes to 13,470.7 um2 of standard cells, against
release 1.1's 13,529.6 um2: the 41 new gates and their enable flops cost less
than the 640 read-register enable muxes that they replace.

Floorplan
---------

The outline is a 3:2 rectangle, long edges north and south, at 54% starting
utilization of standard cells and macros over the core. Data flows from west
to east. u_pred, u_src1 and u_src0 form a column flush with the west core edge
from the south, pins facing east, with a channel of at least 20 um east of it
for their interface flops and the motion-search port flops. u_rate sits flush
with the north edge near the centre, at least 20 um from the column, with the
table bank and the Y2 unit on its pin side and the register file beside it
under the AHB pins. The four edge SRAMs sit flush with the south edge east of
the column channel in two pairs whose pins face a shared channel, between the
predictor and the reconstruction. The lanes run west to east in the middle,
with cost_acc and mode_seq at their centre, and inv_xform and out_port at the
east edge. Pins: motion search on the west edge, entropy coder and frame
store on the east, AHB, irq, clocks and resets on the north, scan on the
south.

Signals route on M1 to M7. Power uses M1 rails, M5 and M6 straps over the
macros and standard cells, and an M8 and M9 mesh whose M9 straps are the
block's power pins. The static drop is at most 3% per rail at 2 mW for each
128x64 macro and 3 mW for each larger one. ``clk`` has one tree, with the SRAM
clock pins on the register tree, balanced so that port registers sit within
30 ps of the mean arrival. Standard cells use LVT, with SLVT only where timing
needs it, at most 32% of cells.

Outline
~~~~~~~

The outline is derived from the synthesis of the frozen RTL at the slow
corner (commit 64eee32, 81,452 cells) and is fixed from then on.

================================= ====================
quantity                          value
================================= ====================
standard-cell area                13,538.0 um2
macro area (LEF outlines)         4,425.3 um2
core area at 54%                  33,265.4 um2
core width, on a 0.432 um grid    223.344 um
core height, on a 2.16 um grid    149.040 um
core                              33,287.2 um2 (53.96%)
margin on each side               2.16 um
die                               227.664 x 153.360 um
die area                          34,914.6 um2
================================= ====================

The core area is the cell and macro area divided by 0.54. Its width is the
square root of 1.5 times that area (223.38 um), rounded to the 0.432 um grid,
and its height is the width over 1.5 (148.90 um), rounded to the 2.16 um row
grid. Both grids are common multiples of the row, site and M4 and M5 track
pitches, so macro corners and core edges land on tracks.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is release 1.1's design (the frozen RTL with the
ECO's patch, synthesized by the same script) laid out again by the full flow
on a smaller outline. Function, clocks, modes, ports and limits are those of
release 1.1, and the die area is held to at most 29,700 um2. The flow scripts
are release 1.0's. Its settings and plan values are in flow/compact/, and it
is built under the flow variant ``compact``.

Its outline follows from the patched synthesis in the same way as release
1.0's, at 64% starting utilization, and is fixed from then on.

================================= ========================= ====================
quantity                          compact derivative        release 1.1
================================= ========================= ====================
standard-cell area (synthesis)    13,529.6 um2              13,529.6 um2
macro area (LEF outlines)         4,425.3 um2               4,425.3 um2
core area at 64%                  28,054.5 um2              (54%) 33,265.4 um2
core width, on a 0.432 um grid    205.200 um                223.344 um
core height, on a 2.16 um grid    136.080 um                149.040 um
core                              27,923.6 um2 (64.30%)     33,287.2 um2
die                               209.520 x 140.400 um      227.664 x 153.360 um
die area                          29,416.6 um2              34,914.6 um2
standard-cell region              23,498.3 um2              28,861.9 um2
================================= ========================= ====================

The width is the square root of 1.5 times the core area (205.14 um), rounded
to the 0.432 um grid, and the height is the width over 1.5 (136.80 um),
rounded down to the row grid. The die is 15.7% smaller than release 1.1's.
At release 1.1's placed cell area (16,951 um2) the standard-cell region is
72.1% full, against 58.7%, so cell density and the power drawn per unit of
that region are 23% higher.

The macro plan is release 1.0's and is placed by the same script. The
column of u_pred, u_src1 and u_src0 stands flush west from the south and
takes 86.2 um of the 136.1 um core height. The edge SRAMs stand flush south
from x = 41.0 um to 139.4 um, and u_rate flush north at the centre
(x = 88.1 um, 69.2 um east of the column), with 67.7 um between its south edge
and the edge SRAMs for the lanes. The channels keep their widths.

=========================== ========== ==========================================
channel or halo             width      reason
=========================== ========== ==========================================
east of the column          22.2 um    interface and port flops, and about five
                                       hold buffers for each SRAM input, which
                                       the smaller die does not change
between each edge pair      15.5 um    the two facing pin edges of a pair
u_rate to the column        69.2 um    at least 20 um
row halo round each macro   0.54 um    two rows, as in release 1.0
=========================== ========== ==========================================

The global-route estimate of the first compact placement, on these
channels, found no congested gcell, and no gcell of the die was over 100%
after routing. The global route's only overflow (45 to 72 tracks) lay
within about 20 um of the pin edge of u_edge_y1 and above u_edge_y1 and
u_edge_u, where the intra predictor and reconstruction path flops meet the
edge SRAMs' pins. So the channels keep their widths, and global placement
caps the cell density at 80% of its target in one box, from 4 um west of
u_edge_y1 to the east edge of u_edge_u and from the core's south edge to
20 um above the SRAMs. That took the overflow to none. The cap is removed
after global placement, since the detailed placer takes a partial blockage
as a hard one. The placement density is 0.72, a little above the 67.2% of
the standard-cell region that the cells fill at global placement
(runs/compact.rst).

Pins keep their edges and layers. The 133 motion-search pins stand on the
west edge at a mean pitch of 0.70 um (data on M6 over the column,
handshakes on M4 above it), the 198 entropy-coder and frame-store pins on the
east edge at 0.70 um on M4, the 91 AHB, interrupt, clock and reset pins on the
north edge at 0.88 um on M5, and the 34 scan pins on the south edge.

The power grid keeps its layers, widths and pitches (M5 and M6 straps at
5.4 um, M7 at 21.6 um, M8 and M9 at 10.8 um). The static drop scales with
the current per unit area of the standard-cell region, so at the released
pitch release 1.1's 1.98% becomes about 1.98 x 1.23 = 2.4%, within the 3%
limit. A tighter M5 and M6 pitch would take routing tracks from the layers
that the denser placement needs, so the pitch stays, and the sign-off IR
analysis of the compact layout measures the drop.

Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
release 1.0 flow bars with every other fractional-drive cell. At the fast
corner HB4xp67 gives about 280 ps of delay per um2 against 150 for BUFx2,
and hold buffers, about 13,000 of them mostly on scan shift paths, are the
largest area that the flow adds after scan insertion.

RTL freeze
----------

The RTL is frozen at commit 64eee32. From then on an RTL change needs a reason
from a report, a review or a failing test, and the outline above stays as it
is. Changes since the freeze:

======== ============================================== ==================================================
commit   change                                         reason
======== ============================================== ==================================================
0f37fc8  intra_pred's eight clock gates take their      the scan shift simulation failed chains 0 to 6,
         test enable from scan_en                       first at flops behind those gates
======== ============================================== ==================================================
