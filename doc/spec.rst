intra_lane specification
========================

``intra_lane`` is one lane of the encoder core of a video transcoding accelerator. It takes one 64x64 luma superblock per slot, evaluates the ten VP9 intra modes at 4x4, 8x8, 16x16 and 32x32 transform sizes, and returns for each 8x8 of the superblock the chosen block size, intra mode, transform size and cost. Each lane works one VP9 tile column, up to 4,096 pixels wide. It is hardened as one flat ASAP7 macro with seven SRAM macros. The core clock ``clk`` runs at 1.0 GHz and the AHB-Lite slave runs on the fabric clock ``hclk`` at up to 500 MHz.

This document gives the function, the schedule and the arithmetic that the RTL and the reference model (``model/``) implement. The ports, formats and registers are in the interface document. VP9 facts cited here are from the *VP9 Bitstream & Decoding Process Specification* (version 0.6): the intra prediction process (section 8.5.1), the quantizer tables and dequantization functions (section 8.6.1), the mode to transform type table (section 8.6.2), the reconstruction and inverse transform process (section 8.7), and the scan and band tables of section 10. The section numbers are given as the model's sources cite them.

Throughput
----------

With N samples per cycle the lane takes one superblock per slot of 196,608/N cycles. N is 4, so a slot is 49,152 cycles. Every stage moves four samples per cycle.

A superblock streams into one of the two source buffers during slot k and is processed from that buffer during slot k+1, while the next superblock fills the other buffer. Its 65 decision words leave at a fixed offset of slot k+1.

Superblock schedule
-------------------

Slot cycle 0 is the cycle in which ``src_slot`` is high. The superblock received in the previous slot is processed as follows.

============  ====================================================================  ==================
step          work                                                                  slot cycles
============  ====================================================================  ==================
setup         header fields latched, above line read from ABOVE                     0 to 63
pass T = 32   4 positions x 10 modes x 256 beats                                    64 to 10,303
hold          until the last 32x32 block has left every shared stage                 654 after the last 32x32 issue
pass T = 16   16 positions x 10 modes x 64 beats                                    10,240 cycles
hold                                                                                184 after the last 16x16 issue
pass T = 8    64 positions x 10 modes x 16 beats                                    10,240 cycles
hold                                                                                56 after the last 8x8 issue
pass T = 4    256 positions x 10 modes x 4 beats                                    10,240 cycles, ends at 41,581
decision      bottom-up compare, 8x8 to 64x64                                       at most 100 cycles
final pass    the chosen blocks, reconstructed in VP9 decode order                  at most 7,168 cycles
decisions     65 words on consecutive cycles                                        42,000 to 42,064
============  ====================================================================  ==================

The source port is registered at the pins, so the sequencer sees ``src_slot`` and every beat one cycle after the port, and setup runs from slot cycle 1. The evaluation passes, the decision burst and the bank hold keep the slot cycles given here, counted at the pins.

The final pass ends by slot cycle 48,839 in the worst case (every block predicted at T = 4), which leaves about 310 cycles before the next slot reads the edges that it writes.

Evaluation passes
~~~~~~~~~~~~~~~~~

In the pass for transform size T the superblock is tiled with TxT transform blocks in Z order (VP9 decode order of equal square blocks). Positions outside the coded area are evaluated too, because the schedule is fixed, and their costs are not used. At each position the ten modes are issued back to back in mode order, each for B = T*T/4 beats, so a position takes 10B cycles and a pass 10,240 cycles. Each mode keeps its own reconstruction chain (see below). Its prediction of a block uses the neighbours that the same mode reconstructed earlier in the pass, or the superblock's edge pixels.

A block's latency L_T is the number of cycles from its first prediction beat to the first prediction beat of a block that uses its reconstruction. It is fixed by the stage latencies below.

===  ===  ===================  ==============================  ==========================
T    B    cycles per position  L_T                             budget
===  ===  ===================  ==============================  ==========================
4    4    40                   9 + 6 + 8 + 4 + 1 = 28          28 (the requirements allow 32)
8    16   160                  20 + 6 + 37 + 16 + 1 = 80       112
16   64   640                  72 + 6 + 105 + 64 + 1 = 248     640
32   256  2,560                268 + 6 + 307 + 256 + 1 = 838   1,800
===  ===  ===================  ==============================  ==========================

The next block of the same mode starts 10B cycles after the previous one, so every L_T is well inside the dependency distance. L4 is held to 28 because the final pass repeats it up to 256 times. The budgets of the larger sizes come from the final pass too: 64 blocks of 8x8 must take no longer than 256 blocks of 4x4, and the 16x16 and 32x32 budgets leave the same bound with a wide margin.

Holds between passes
~~~~~~~~~~~~~~~~~~~~

The stages are shared by all sizes. Before the first issue of the pass for T' the sequencer waits, after the first beat of the last block of the pass for T, for

   H = max over the stage outputs s of ( E_s(T) + B_T - E_s(T') )

cycles, where E_s(T) is the cycle of a block's first beat at output s counted from its issue. This guarantees that no beat of the new pass reaches a stage output before the last beat of the old pass has left it. With the latencies below, H is 654 (32 to 16), 184 (16 to 8) and 56 (8 to 4). The holds add 398 + 120 + 40 cycles, and the drain after the last pass 29, in all 587 cycles.

Final pass
~~~~~~~~~~

After the decision the chosen configuration is reconstructed as a VP9 decoder would: chosen blocks in Z order, and inside each block its transform blocks in raster order. A BLOCK_4X4 8x8 is four 4x4 prediction blocks in raster order, each with its own mode and a 4x4 transform. Every transform block is issued only after the previous one has been written into the chains, that is L_T cycles after its first prediction beat. The same reconstructed pixels are written into all ten chains. Blocks outside the coded area are skipped.

The sequencer reads each chosen block from the decision table in ``rate_cost``. The index and the answer are registered in ``rate_cost`` and the answer again in the sequencer, so the answer is used three cycles after its index is sent. The dependency gap of the previous block hides this wait, and only the first block of the pass is delayed by it.

The first block of the final pass issues at slot cycle 41,671. The pass ends L_T cycles after the first issue beat of its last transform block, of size T, or n + 1 cycles after it if that is later, where n is the number of uncoded 8x8s that follow that block in Z order.

When the final pass ends, the chains hold the superblock's bottom row and right column. The bottom row (64 pixels) is written into the four ABOVE words of this superblock column, and the right column becomes the left edge of the next superblock. The left edge and its tags are written in the cycle after the end and the four ABOVE words in the four cycles after that, so the last ABOVE word is written L_T + 5 cycles (or n + 6) after the first issue beat of the last transform block.

Decision output
~~~~~~~~~~~~~~~

The decision burst for the superblock processed in a slot starts at slot cycle 42,000 and is 65 words on consecutive cycles: a header word, then one word for each 8x8 in Z order. A burst is sent in every slot except the first after a core reset, also for an idle slot or an erroneous superblock, with the error flags set.

Reconstruction chains
---------------------

Each mode has a chain of neighbour registers:

- above line A[0..63]: for each column x of the superblock, the bottom pixel of the latest reconstructed block that covers x;
- left line L[0..63]: for each row y, the right pixel of the latest reconstructed block that covers y;
- corner line D[-15..15]: for each diagonal d = i - j of the 4x4 grid (cell i across, j down), the bottom-right pixel of the latest reconstructed 4x4 cell on that diagonal that lies on the bottom row or right column of its block.

A block at cell (i, j) reads its above row from A, its left column from L and its above-left pixel from D[i - j]. Z order and raster order inside a block are monotone in both axes, so every cell processed between the above-left cell and the block lies strictly above-right or below-left of the corner and writes a different diagonal. The corner line therefore always holds the right value, for any mix of block sizes.

Blocks on the superblock's top row and left column read the edge registers directly, and every other position that a block reads has been written earlier in the same pass by its own chain, so the lines need no reload between passes. The DC chain holds only the sums of 4-pixel groups of its lines, which are reloaded from the sums of the edges at the start of every pass.

A block's right column and corner pixels are written into its chain as their beats return. Its bottom row is collected in a staging register and written no later than with its last return beat, so that the neighbours that the block itself reads do not change while it is rebuilt. A block issued in the cycle of that write reads the written pixels through a bypass.

In the final pass the same pixels are written into all ten chains. When it ends, the bottom row comes from the V chain's above line and the right column from the H chain's left line.

Edge registers
~~~~~~~~~~~~~~

The above edge is the bottom row of the superblock above, read from ABOVE words 4c to 4c+3 for superblock column c. The left edge is the right column of the previous superblock's final pass. The corner edge is pixel 63 of the above line that the previous superblock loaded. It is stored with the left edge when that superblock's final pass ends, because the same final pass overwrites that ABOVE word before the next superblock runs. Pixels of a written edge beyond the writer's coded area are undefined.

At the top of the picture (superblock row 0) there is no above edge, and at the left of the tile column (superblock column 0) there is no left edge. Everywhere else an edge is available only while it is current, as the edge tags below decide.

Edge tags
~~~~~~~~~

Each edge carries a tag that names the superblock whose final pass wrote it. You can therefore send superblocks after a lost, erroneous or abandoned one without restarting the tile column, because the lane does not predict from an edge that another superblock left behind (with one exception, given at the end of this section). The tags are flops.

=====================  =====  ==========================================  ==============================================
tag                    bits   written                                     content
=====================  =====  ==========================================  ==============================================
segment valid (x64)    1      cleared when the final pass ends, set with  ABOVE words 4c to 4c+3 hold a whole bottom row
                              the last of the four ABOVE words
segment row (x64)      10     with the valid bit                          ``sb_row`` of the writer plus 1
left valid             1      when the final pass ends                    the left and corner edges hold a whole column
left position          16     when the final pass ends                    ``sb_row`` and ``sb_col`` plus 1 of the writer
corner current         1      when the final pass ends                    the writer's own above edge was current
=====================  =====  ==========================================  ==============================================

The tags are looked up for the superblock at (r, c) in the cycle of the ``src_slot`` that starts its processing. Its above edge is current when r > 0 and segment c is valid and was written by row r - 1. Its left edge, with the corner, is current when c > 0, the left edge is valid and was written by (r, c - 1), and either the corner is current or the above edge of (r, c) is not.

The corner is pixel 63 of the above line that the left neighbour loaded, so it is stale whenever the left neighbour took a substitute above edge. VP9 reads it only when the block has an above edge (aboveRow[-1] is 127 otherwise), so a stale corner matters only to a superblock whose own above edge is current. VP9 has no case with both edges available and the corner not, so in that case the left edge is dropped with its corner.

An edge that is not current is unavailable. It takes the VP9 substitute values of the next section, as at the picture edge, and the header word of the burst has ``edge_substituted`` set. The decisions are valid for the substituted edges, so the flag is not an error. It is 0 for a superblock that was not processed.

Only a final pass that ends before the next ``src_slot`` writes edges and tags. A superblock with an error flag, or one abandoned before its final pass ends, writes nothing, and the superblocks that would have read its edges see tags of an older superblock. Superblocks sent out of raster order are caught in the same way. A core reset clears every valid bit, so after it the lane takes substitutes until the neighbours have been rebuilt, whatever ABOVE still holds.

The tags hold positions, not frames. After a frame of R superblock rows, segment c holds row R - 1 when the next frame starts. Superblock (R, c) of the next frame takes it as its above edge, without the flag, if no superblock of column c in rows 0 to R - 1 of that frame wrote the segment. For R = 1 a single lost superblock is enough, so a frame of one superblock row followed by a frame whose superblock (0, c) is lost is a known weakness that is not detected. The left edge is exposed in the same way only if the tile column widens at the frame change and every superblock of the new frame before the affected one is lost.

Intra prediction
----------------

Prediction follows section 8.5.1 of the VP9 specification for a luma transform block of size T at cell (i, j), with these inputs:

- haveAbove: j > 0 or the above edge is available;
- haveLeft: i > 0 or the left edge is available;
- aboveRow[0..T-1] from A, aboveRow[-1] from the corner rule below, leftCol[0..T-1] from L;
- aboveRow[T..2T-1]: if T = 4 and the block reads above-right, A[4i+4 .. 4i+7]; otherwise aboveRow[T-1] repeated.

Unavailable edges take the VP9 values: with no above, aboveRow[-1..2T-1] are 127; with no left, leftCol is 129; with above but no left, aboveRow[-1] is 129.

A transform block reads real above-right pixels only at T = 4 and only when it is not in the right column of its prediction block. In the evaluation passes every chain uses this rule for an 8x8 prediction block, so a 4x4 with even i reads above-right and every other transform block repeats. In the final pass the rule uses the chosen block's width (BLOCK_4X4 counts as 8 wide), as a VP9 decoder does. Every chosen block lies inside the coded area, so the picture-edge clamp of section 8.5.1 never applies.

Given its edge pixels, an evaluation chain is exact for every block at T >= 8 and for 8x8 blocks at T = 4. The edge pixels of a chain are the same mode's reconstruction, not the chosen neighbour's, so evaluation costs are estimates. Only the final pass is a decoder's reconstruction.

Modes are numbered as in VP9: DC 0, V 1, H 2, D45 3, D135 4, D117 5, D153 6, D207 7, D63 8, TM 9. DC uses the available edges (both, above only, left only, or 128).

Transforms
----------

Transform type follows the mode as VP9 defines it:

========================  ======================
mode                      type (vertical, horizontal)
========================  ======================
DC, D45                   DCT, DCT
V, D117, D63              ADST, DCT
H, D153, D207             DCT, ADST
D135, TM                  ADST, ADST
========================  ======================

At 32x32 the type is always DCT, DCT.

Forward transform
~~~~~~~~~~~~~~~~~

The forward transform works on the residual r = source - prediction (9-bit signed), columns first. Each pass multiplies by a matrix of the VP9 14-bit constants and rounds once, half up:

   y = (F x + 2^(s-1)) >> s, saturated to 16-bit signed.

The DCT matrix of size N has F[0][n] = cospi_16_64 and F[k][n] = cos((2n+1) k pi / 2N) in VP9's constants, that is +-cospi_j_64 with j reduced to 1..31. For N = 8 and 16 the ADST matrix has F[k][n] equal to the constant nearest 16384 sin(pi (2n+1)(2k+1) / 4N), with the sign of the sine. For N = 4, F[k][n] is the sinpi_j_9 constant of (2 sqrt(2) / 3) 16384 sin(pi (n+1)(2k+1) / 9), and F[1][2] is 0. These are the transposes of the bases of VP9's inverse ADSTs. The model gives every matrix as a table (``model/transforms.py``), and the RTL takes its constants from the package that ``model/gen_tables.py`` generates from the same table.

===  ==================  ===============
N    column shift s_c    row shift s_r
===  ==================  ===============
4    12                  14
8    12                  15
16   12                  16
32   13                  17
===  ==================  ===============

These shifts give coefficients on the scale of VP9's forward transforms, 8 times orthonormal up to 16x16 and 4 times at 32x32, and keep the column results within 16 bits.

Each pass of the RTL delivers four results per cycle, each from up to 16 terms (the 32-point DCT first folds its column into sums and differences). The constants are not multiplied as numbers. Each is split into five radix-8 digits from -4 to 4, so a term adds five partial products, each 0, 1, 2, 3 or 4 times the sample with a sign. Which multiple a partial product takes in each size, type and output group is worked out from the constant table when the RTL is elaborated. The partial products are added in carry-save form and rounded once at the end, so every coefficient equals the matrix product above.

Quantizer
~~~~~~~~~

The step of the DC coefficient is dc_q(clip(qindex + dc_delta, 0, 255)) and that of every other coefficient is ac_q(qindex), from the 8-bit tables of section 8.6.1. With a the magnitude of the coefficient c:

- T < 32: level = (a + floor(3 step / 8)) / step;
- T = 32: level = (2a + floor(3 step / 8)) / step;
- if level x step > 32,767 (T < 32) or 65,535 (T = 32), level is reduced by 1;
- the sign of c is applied to level.

Division is exact integer division. The rounding offset is 3/8 of the step (of step/2 at 32x32, where VP9 halves the dequantized value). The clamp keeps every dequantized coefficient within 16 bits, as VP9 conformance requires. It acts only at 16x16 and 32x32, on residuals near full swing at high quantizer indices. For example, a white 16x16 after black neighbours at qindex 251 gets level 28 instead of 29, because 29 x 1,139 = 33,031 would read as -32,505 in a decoder with 16-bit coefficients. The entropy stage downstream must code the same limited levels, so that the bitstream carries the coefficients whose cost and reconstruction the lane evaluated.

Dequantizer and inverse transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dequantized coefficient is level x step, and (level x step) / 2 truncated toward zero at 32x32. The inverse transform is that of section 8.7.2: rows first, then columns, with every butterfly rounded as VP9 does and the output of every butterfly stage wrapped to 16-bit signed (as libvpx's 8-bit build does, which equals the specification for conforming streams). Products, and the sums that feed a multiplier (such as (x0 + x2) x cospi_16_64), are kept at full width and need 17 bits. In the 4-point ADST the term x0 - x2 + x3 is wrapped. The column outputs are rounded by Round2(x, 4) at 4x4, 5 at 8x8 and 6 at 16x16 and 32x32. The reconstruction is clip(prediction + residual, 0, 255).

The 4-point transform has its own pipeline. The 8-, 16- and 32-point passes run on two folded engines, one for rows and one for columns, each of which takes one vector every 2, 4 or 8 cycles (8, 16 or 32 points) on a fixed schedule of its shared rotators and adders. An engine accepts a vector only at that spacing after the previous one or once the previous vectors have left it, and the column engine also takes the first vector of a smaller size at a fixed handoff. The evaluation and final passes always keep to these rules, and the start of a slot clears both engines and their transposes (Error handling), so the first block of a superblock finds them empty.

Rate and cost
-------------

Token costs are held per transform size (4), band (6) and token (12), in 1/8-bit units. The tokens are ZERO, ONE, TWO, THREE, FOUR, CAT1 (5 to 6), CAT2 (7 to 10), CAT3 (11 to 18), CAT4 (19 to 34), CAT5 (35 to 66), CAT6 (67 and up) and EOB, numbered 0 to 11. CAT1 to CAT6 carry 1, 2, 3, 4, 5 and 14 extra bits.

The scan of a block is VP9's for its size and type: the row scan for ADST, DCT (V, D117, D63), the column scan for DCT, ADST (H, D153, D207), and the default scan for DCT, DCT, ADST, ADST and every 32x32 block (section 10), and the band of scan index i is VP9's band table for its size (coefband_4x4 at 4x4, coefband_8x8plus above). With eob the number of leading scan positions up to the last nonzero level (0 for an empty block), the rate of a transform block is

   R = sum over i < eob of cost[T][band(i)][token(level_i)]
     + 8 x (number of nonzero levels + sum of their extra bits)
     + (eob < T*T ? cost[T][band(eob)][EOB] : 0).

The cost of a transform block is C = 8 x SSE + lambda x R, where SSE is the sum of squared differences between the source and the evaluation reconstruction. Scaling SSE by 8 keeps the comparison exact with rate in 1/8 bits. Costs are 40-bit unsigned and every sum saturates at 2^40 - 1.

Each square region (8x8, 16x16, 32x32, 64x64) adds up, per mode and transform size T <= min(region, 32), the costs of the transform blocks that it contains, plus lambda x mode_cost[m] once. The region keeps the lowest of these with its mode and T. A new value replaces the held one only if it is lower, so ties go to the lower mode index (modes are compared in order) and to the larger transform (passes run from T = 32 down).

During the T = 4 pass each 4x4 keeps its lowest C + lambda x mode_cost[m], and the sum over the four 4x4s of an 8x8 is the BLOCK_4X4 cost of that 8x8.

Partition decision
~~~~~~~~~~~~~~~~~~

Only square partitions are evaluated. Bottom up, for every coded region of size S:

- NONE = region minimum + lambda x partition_cost[S][NONE];
- SPLIT = sum of the four quarters' chosen costs + lambda x partition_cost[S][SPLIT] (at S = 8 the quarters are the BLOCK_4X4 cost);
- the region takes NONE if NONE <= SPLIT, else SPLIT.

A region that is not wholly inside the coded area takes SPLIT with no partition cost, and its quarters that lie wholly outside cost 0 and are not coded. If every candidate of a region minimum saturates, the first one held (T = 32, mode 0) stays.

The cost in an 8x8 word is the chosen value of the block that contains it: the region minimum plus lambda x partition_cost[S][NONE] for a block chosen NONE, and the SPLIT value of the 8x8 (with lambda x partition_cost[8][SPLIT]) for a BLOCK_4X4. The coded area is ceil(width/8) x ceil(height/8) 8x8s, from the visible width and height in the header, so the lane forces a split wherever a block crosses the picture edge.

Error handling
--------------

A superblock is not processed, and its burst carries the error flag, when any of these holds:

- fewer than 257 beats arrived before the next ``src_slot`` (an idle slot has none);
- more than 257 beats arrived in its slot;
- its header has the lossless flag set (VP9 lossless allows only the WHT, which this lane does not evaluate);
- its header selects a cost bank whose valid bit is clear.

The bank's valid bit is checked once, at setup. Flags combine (a lossless superblock with a missing beat has both set), and an idle slot sets only the error and no-superblock flags.

A superblock holds its cost bank from the second cycle after its header beat until its decision is done, until setup when it is not processed, or until the next slot starts when it is abandoned. Table writes to a held bank are refused, so the costs of a superblock cannot change while it is received or evaluated.

A superblock with an error flag has no final pass and leaves the edges and their tags unchanged. The superblocks after it take substitutes for the edges that it should have written.

Beats are counted in the slot in which they arrive. A beat of superblock k that comes after the next ``src_slot`` is taken as the header of superblock k+1, so k is one beat short and k+1 one beat long, and both are flagged.

A ``src_slot`` that comes before slot cycle 49,152 starts a new slot at once. The superblock that was being processed is abandoned, and its burst is not sent if the new slot starts before slot cycle 41,999, the cycle in which the lane commits to the burst. A slot that starts at slot cycle 41,999 or later still gets the whole burst. It writes no edge unless its final pass had already ended, and an ABOVE segment whose four words were not all written stays invalid. Beats before the first ``src_slot`` after a core reset are dropped.

The blocks of the abandoned superblock that are still in flight are cleared when the new slot starts. From the context load, the cycle after the ``src_slot`` at the sequencer, the sequencer's issue engine and source streams, the predictor's issue, window and return pipeline, both transforms and the quantizer's pipeline are held in reset for 16 cycles, and the rate and cost unit drops the beats of the context load cycle. No block of the abandoned superblock therefore reaches the next one, which issues its first block at slot cycle 64. What the abandoned blocks wrote before that into the chains and the DC group sums is not read: every pass reloads the DC sums from the edges, and a block reads a chain position only after a block of its own pass has written it, or else reads the edge registers.

Clocks and crossing
-------------------

The core runs on ``clk`` at 1.0 GHz and the AHB-Lite slave on ``hclk``, and the two clocks are asynchronous. ``hclk`` runs at up to 500 MHz. It may run slower, change its period, or stop while no transfer is in flight, as long as ``clk`` is at least twice as fast. Registers are reached through a four-phase handshake. The fabric side holds the access (write flag, word address and write data) in registers and raises a request. The core passes the request through two flops, captures the held access when it sees the request rise, performs it, and raises an acknowledge, which returns through two ``hclk`` flops together with the held read data and the refusal bit. Every wire between the clocks is bounded to 1 ns, one core period.

The fabric side loads the held access only in the cycle in which it raises the request, and it raises a request only after the previous one has been low for four ``hclk`` cycles with the acknowledge low. Normally the previous acknowledge falls later than that, so the rule costs nothing. It matters after a fabric reset, which can drop a request one cycle after it rose, and a master may start the next transfer in the first cycle after the reset. For a request that falls at time F (an ``hclk`` edge):

- The core's first flop may take a last sample of 1 up to 1 ns after F, and the core captures two core cycles later, by F + 3 ns. The held access is not loaded again before F + 8 ns.
- The core can raise an acknowledge for such a request only while its second flop still shows the request, by F + 3 ns, and drops it one cycle later. With the 1 ns wire and a metastable first sample, the acknowledge reaches the fabric side's second flop no later than the edge at F + 6 ns and is seen by the edge at F + 8 ns, the fourth after F. A low acknowledge at that edge therefore means that no acknowledge of the old request is still on its way.

A request that a reset drops is therefore performed whole or not at all, and the next transfer is never completed by the old acknowledge or read data. The rule relies on the 1 ns bound of the crossing wires and on ``clk`` being at least twice as fast as ``hclk``.

Sizes
-----

N is 4, the bottom of the accepted range, so nothing in the schedule can be traded for area. The planned size is about 97,000 cells with 35,000 flops, 18,000 um2 of cells and 10,438 um2 of macros (3 x 16.72 x 84.0 um for the 256x128 macros and 4 x 33.25 x 46.8 um for the 64x256 macros).

Trial synthesis of the full RTL gave 353,879 cells, 48,200 um2 and 54,059 flops (run flow-3), down from 536,620 cells in flow-2. Two rounds of timing rework followed, which registered selects and decodes in local copies and rebuilt the transforms' adders as prefix adders and carry-save trees. The RTL was frozen after the second of them, at b37294e, whose netlist has 377,409 cells, 53,932 um2 and 66,615 flops (run integ-5b): forward transform 129,567, inverse transform 100,876, rate and cost 67,030, predictor 39,572, sequencer 24,891, quantizer 14,142 and AHB slave 617 cells. The forward transform forms its products from signed radix-8 digits and carry-save sums, and the inverse transform runs on shift-and-add rotators. The outline follows from the cell area after the scan swap at 52% starting utilization, at 2:1 with the long axis west to east:

   height = sqrt((cells + macros) / (0.52 x 2)), width = 2 x height

Both are rounded up, the height to a pair of rows and the width to ten sites. The frozen netlist's 58,788 um2 of cells and the 10,438 um2 of macros give 516.24 x 258.12 um, against the plan's first outline of 330 x 165 um. The floorplan is built on this outline from the freeze on (``FROZEN_OUTLINE`` in flow/config.mk), and a later RTL change keeps it.

The scan chain count K is 128: 127 chains for the 66,519 core flops of the third timing round (run integ-5), at most 524 flops each against the limit of 600, and one chain for the 92 fabric flops. At K = 112 the core chains had reached 600 flops with no margin left, so K grew by 16 chains, which leaves 76 flops a chain for later copies.

Unit interfaces
---------------

The units pass beats on valid-only streams with no backpressure. Every stream carries a tag (``beat_tag_t``): final pass flag, above-right flag, transform size (0 to 3 for 4 to 32), mode, block origin in 4-pixel units, and beat index. Column-order streams carry rows 4g to 4g+3 of column c in beat c x T/4 + g. Row-order streams carry columns 4g to 4g+3 of row r in beat r x T/4 + g. Beats of a block are consecutive, and blocks follow one another without gaps within a pass.

==============  ============  ==========================================  ===================================
stream          order         data                                        latency of its first beat
==============  ============  ==========================================  ===================================
issue           column        tag only                                    (reference)
prediction      column        4 x 8-bit prediction, with source           issue + 2
coefficients    row           4 x 16-bit signed                           prediction + 9, 20, 72, 268
quantized       row           4 x 16-bit level, 4 x 16-bit dequantized    coefficients + 6
return          column        4 x 16-bit residual                         quantized + 8, 37, 105, 307
reconstruction  column        4 x 8-bit, with source                      return + 1
==============  ============  ==========================================  ===================================

The return stream is announced one cycle ahead with its tag, so that the chain's selector can load its prediction register in the cycle before the residual arrives. The reconstruction of the last return beat and the staging register are written into the chain at the end of that beat's cycle. A dependent block issued in that cycle reads them, which gives L_T = latencies + B + 1.

The predictor also takes the issue stream one cycle ahead of the issue port, so that the edge window of a block's first beat and the groups of its DC sum are selected from registers in its issue cycle.

The transposes are in registers at T = 4 and 8, and at T = 16 and 32 in the transpose SRAMs, TF0 and TF1 for the forward pass and TI0 and TI1 for the inverse, used alternately by consecutive blocks. The source buffers are read by the sequencer for two streams, one aligned with the prediction beats and one with the reconstruction beats, from which ``rate_cost`` takes the SSE.
