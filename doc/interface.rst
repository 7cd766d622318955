intra_lane interface
====================

The lane has a source stream on the west edge, a decision stream on the east edge, and an AHB-Lite slave, clocks, resets and scan on the north edge. The two streams run on the core clock ``clk`` and have no backpressure, because every encoder stage advances on the common superblock slot. The AHB-Lite slave runs on the fabric clock ``hclk``, which is asynchronous to ``clk``.

Ports
-----

=================  =====  =====  ======  ======================================================
port               dir    width  clock   function
=================  =====  =====  ======  ======================================================
clk                in     1              core clock, 1.0 GHz
rst_n              in     1              core reset, active low, minimum length in Resets
hclk               in     1              fabric clock, up to 500 MHz
hresetn            in     1              fabric reset, active low, minimum length in Resets
src_slot           in     1      clk     slot start, one-cycle pulse
src_valid          in     1      clk     source beat valid
src_data           in     128    clk     header or 16 source pixels
dec_valid          out    1      clk     decision word valid
dec_data           out    64     clk     decision word
hsel               in     1      hclk    AHB-Lite slave select
haddr              in     12     hclk    byte address
htrans             in     2      hclk    transfer type
hwrite             in     1      hclk    write
hsize              in     3      hclk    transfer size, only 2 (word) is accepted
hburst             in     3      hclk    ignored, each beat is a single transfer
hprot              in     4      hclk    ignored
hmastlock          in     1      hclk    ignored
hready             in     1      hclk    previous transfer done
hwdata             in     32     hclk    write data
hreadyout          out    1      hclk    transfer done
hresp              out    1      hclk    0 OKAY, 1 ERROR
hrdata             out    32     hclk    read data
scan_en            in     1              scan shift enable
scan_mode          in     1              scan mode
scan_in            in     128            scan chain inputs
scan_out           out    128            scan chain outputs
=================  =====  =====  ======  ======================================================

The input timing budgets are 400 ps for the source stream (the fetch stage abuts the lane) and 1.0 ns for AHB-Lite. Outputs are budgeted 450 ps for decisions (the entropy stage sits across a channel, 15 fF) and 1.0 ns for AHB-Lite (10 fF).

Source stream
-------------

A slot starts with ``src_slot``. Slot cycle 0 is the cycle in which ``src_slot`` is high, and slots are 49,152 cycles apart in normal operation. The first ``src_valid`` beat after ``src_slot`` (it may come in the same cycle) is the superblock header, and the next 256 beats are the 4x4 blocks of the superblock in raster order of its 16x16 grid of 4x4 blocks. Beats may have gaps. Pixel (r, c) of a 4x4 block is ``src_data[8*(4r+c) +: 8]``.

=========  ============  ======================================================
bits       field         meaning
=========  ============  ======================================================
5:0        sb_col        superblock column in the tile column (0 to 63)
15:6       sb_row        superblock row (0 to 1023)
21:16      width_m1      visible width of the superblock minus 1
27:22      height_m1     visible height of the superblock minus 1
35:28      qindex        VP9 base quantizer index
40:36      dc_delta      VP9 y_dc_delta_q, signed
56:41      lambda        rate multiplier, unsigned
57         bank          cost bank used by this superblock
58         lossless      frame is lossless (not decided, see errors)
127:59     reserved      write 0
=========  ============  ======================================================

Pixels outside the visible width and height but inside the coded area (whole 8x8s) are taken as sent. The fetch stage is expected to extend the picture edge into them, as an encoder does.

Superblocks should arrive in raster order of the tile column. The lane takes the left edge from the superblock before and the above edge from the row above, and it uses each edge only when its tag shows that it comes from that neighbour (see the edge tags in the specification). Otherwise it predicts with the VP9 values for an unavailable edge and sets ``edge_substituted`` in the burst.

Decision stream
---------------

The superblock received in slot k is decided in slot k+1. Its 65 words leave on consecutive cycles from slot cycle 42,000 of slot k+1: a header word, then one word for each 8x8 of the superblock in Z order. A burst leaves in every slot except the first after a core reset.

Header word:

=======  ==================  =========================================================
bits     field               meaning
=======  ==================  =========================================================
63       error               the superblock was not decided, or its costs are unusable
62       no_superblock       no beat arrived in the slot (idle slot)
61       missing             fewer than 257 beats arrived before the next ``src_slot``
60       extra               more than 257 beats arrived in the slot
59       invalid_bank        the header selected a cost bank whose valid bit was clear
58       lossless            the header had the lossless flag set
57       reserved            0
56       edge_substituted    an above edge (row > 0) or left edge (column > 0) was not
                             current and took the VP9 substitute values (not an error)
55:46    sb_row              from the header, 0 in an idle slot
45:40    sb_col              from the header, 0 in an idle slot
39:0     cost                chosen cost of the whole superblock, 0 when in error
=======  ==================  =========================================================

8x8 word (8x8 number j in Z order, j = 0 to 63):

=======  ==================  =========================================================
bits     field               meaning
=======  ==================  =========================================================
63       error               copy of the header's error bit
62       coded               the 8x8 lies inside the coded area
61:59    block_size          0 BLOCK_4X4, 1 8x8, 2 16x16, 3 32x32, 4 64x64
58:57    tx_size             0 4x4, 1 8x8, 2 16x16, 3 32x32
56:53    mode3               mode of 4x4 3 (bottom right) of a BLOCK_4X4
52:49    mode2               mode of 4x4 2 (bottom left)
48:45    mode1               mode of 4x4 1 (top right)
44:41    mode0               block mode, or mode of 4x4 0 (top left)
40       reserved            0
39:0     cost                chosen cost of the block that contains this 8x8
=======  ==================  =========================================================

Above BLOCK_4X4 all four mode fields hold the block's mode. An uncoded or erroneous 8x8 has every field 0 except ``error``. Modes are numbered as in VP9 (DC 0, V 1, H 2, D45 3, D135 4, D117 5, D153 6, D207 7, D63 8, TM 9). Costs are 8 x SSE + lambda x rate with rate in 1/8 bits, as the specification defines them.

Registers
---------

The registers are reached over AHB-Lite with word transfers. ``haddr[11:10]`` selects the region: 0 control, 1 cost bank 0, 2 cost bank 1. An access with a bad size, alignment or address, or one that starts while the core is in reset, gets the ERROR response at once, and the first cycle of that response is its one wait state. Every other access crosses to the core clock and has wait states. At the rated clocks an access answered OKAY has 8 wait states when it directly follows an access answered OKAY, 7 after one idle cycle and 6 after two or more. After a write that the core refused these counts are one lower, but never below 6, and after an access answered at once they are 6. A write that the core refuses has one more for the first cycle of its ERROR response. Delays on the crossing wires and in the synchronizers can add up to 3. At any allowed clock ratio no access has more than 12, the first access after a fabric reset included.

=======  ============  ======  ============  =============================================================
address  name          access  reset         function
=======  ============  ======  ============  =============================================================
0x000    ID            RO      0x1A9E0100    block identification
0x004    BANK_VALID    RW1S    0             [1:0] valid bit of each cost bank, set by writing 1; [3:2] busy bit of each bank, read-only
0x008    SB_COUNT      RO      0             [15:0] bursts sent, wrapping
0x00C    ERR_COUNT     RO      0             [15:0] bursts sent with the error bit, wrapping
0x010    EVENTS        RW1C    0             [0] early ``src_slot`` seen, [1] beat outside a slot
0x400    BANK0         RW      none          153 table words of cost bank 0
0x800    BANK1         RW      none          153 table words of cost bank 1
=======  ============  ======  ============  =============================================================

Other control addresses read 0 and ignore writes. The tables have no reset, so a bank holds whatever was last written until firmware loads it again.

Each table word holds two 12-bit costs in 1/8-bit units, at [11:0] and [27:16]. The other bits read 0. Word w of a bank holds:

==========  ====================================================================================
word        content
==========  ====================================================================================
0 to 143    token costs: transform size w / 36, band (w mod 36) / 6, tokens 2(w mod 6) and 2(w mod 6)+1
144 to 148  mode costs of modes 2(w - 144) and 2(w - 144) + 1
149         partition costs of 8x8 blocks, NONE at [11:0] and SPLIT at [27:16]
150         partition costs of 16x16 blocks
151         partition costs of 32x32 blocks
152         partition costs of 64x64 blocks
==========  ====================================================================================

Tokens are numbered ZERO 0, ONE 1, TWO 2, THREE 3, FOUR 4, CAT1 5 to CAT6 10, and EOB 11.

Loading a bank
~~~~~~~~~~~~~~

Firmware writes the 153 words of a bank, then writes 1 to that bank's bit of BANK_VALID. Writing any word of a bank clears its valid bit, so a half-written bank is never used. While superblocks use one bank, firmware loads the other for the next frame and switches by the header's bank bit.

A bank is busy while a superblock that selects it holds it. A superblock holds its bank from the second core cycle after its header beat until its decision is done, before slot cycle 42,000 of the slot that processes it, or when the next slot starts if the superblock is abandoned. When setup refuses the superblock (any error flag), the hold ends at setup. The busy bits are BANK_VALID[3:2]. A table write to a busy bank is refused with the ERROR response and changes neither the table nor the valid bit, so the costs of a superblock never change between its header and its decision. Reads are always served.

At a frame change the last superblock of frame f still holds bank A for most of a slot after the first header of frame f+1 has selected bank B. You should therefore poll BANK_VALID until the busy bit of A is clear before you load A for frame f+2, and retry a write that got ERROR. Because a header holds its bank as well, the bank of the next frame must be loaded and set valid before the first header of that frame arrives. A superblock whose header comes while its bank is half loaded blocks the rest of the load, and it gets ``invalid_bank`` at setup, after which the bank is free again. BANK_VALID can be set while the bank is busy, which lets a load that finished just before a header still be used, so you must not set a bank valid after one of its table writes got ERROR.

Error responses
~~~~~~~~~~~~~~~

The slave gives the two-cycle AHB-Lite ERROR response, and the access has no effect, for:

- ``hsize`` other than 2, or ``haddr[1:0]`` not 0;
- ``haddr[11:10]`` equal to 3, or a table word index (``haddr[9:2]``) above 152;
- a table write to a busy bank;
- any access while the core is in reset, including one that was waiting for the core when the reset came.

A table write that reached the core before the units took reset may have changed the table although it is answered ERROR. The reset leaves both banks invalid.

IDLE and BUSY transfers get a zero-wait OKAY response.

Where requests meet
-------------------

==========================================================  ==========================================================================
case                                                        outcome
==========================================================  ==========================================================================
AHB write to the bank of a superblock that is being         The bank is busy. The write gets ERROR and has no effect, and the
received or processed                                       superblock is decided with the costs that it found at its header.
AHB write to a bank that no superblock holds                Takes effect and clears the valid bit. A later superblock that selects
                                                            the bank before it is set valid again has ``invalid_bank``.
Table write in the core cycle of a header beat that         The write takes effect, because the hold starts two cycles after the
selects the bank, or in the cycle after it                  header beat. The valid bit is cleared, so the superblock gets
                                                            ``invalid_bank`` unless BANK_VALID is set again before its setup.
AHB write to BANK_VALID in the cycle that a table write     The two writes are handled in the order in which they were accepted on
of the same bank is accepted                                AHB, because the slave carries one transfer at a time.
``src_slot`` before slot cycle 49,152                       A new slot starts at once and EVENTS[0] is set. The superblock in
                                                            processing is abandoned, and no burst is sent for it if the new slot
                                                            starts before slot cycle 41,999. From 41,999 on, its whole burst is sent.
``src_slot`` missing                                        The lane finishes the slot and then waits. Beats after the 257th set
                                                            ``extra`` for the superblock being received.
beat while no slot is open (before the first ``src_slot``   The beat is dropped and EVENTS[1] is set.
after a core reset)
``src_slot`` and ``src_valid`` in the same cycle            The beat is the header of the new slot.
last beat of a superblock after the next ``src_slot``       The beat is the header of the new slot. The superblock that it belongs to
                                                            has ``missing``, the next one ``extra``, and neither writes an edge.
superblock after a lost, erroneous or abandoned one, or     The edges that the missing neighbour should have written are not
out of raster order                                         current. The superblock is decided with substitutes for them and has
                                                            ``edge_substituted`` set.
==========================================================  ==========================================================================

Resets
------

``rst_n`` resets the core. Each reset is asserted asynchronously and released through a synchronizer in its own clock domain. In the core the synchronized reset then passes two registers on its way to the units: one common register, and a copy for each unit (five for the sequencer, one for each of its reset groups). Every unit, the core side of the AHB slave included, therefore enters and leaves reset in the same ``clk`` cycle. A second set of copies resets the pipelines that carry blocks (the sequencer's issue side, the predictor's issue and return, both transforms and the quantizer). It also holds them in reset for 16 cycles whenever a slot starts, which clears the blocks of an abandoned superblock. The core reset is seen at the pins as follows, counting rising edges of ``clk`` from the change of ``rst_n``:

==================================================  ==============
event                                               rising edge
==================================================  ==============
the units take reset after ``rst_n`` falls          third
the units run again after ``rst_n`` rises           fifth
earliest ``src_slot`` that starts a slot            fifth
==================================================  ==============

When ``rst_n`` falls just before an edge, the units can take reset one edge later. They still do so together, because the common register decides the cycle for all of them.

- Core reset alone (``rst_n`` low): the slot state, edge tags, decisions and counters are cleared and both cost banks become invalid and free (the table contents stay). ``dec_valid`` stays low. Source beats are ignored until the first ``src_slot`` after the reset ends. The AHB slave keeps running and answers every access with ERROR while the core is in reset, except one whose acknowledge had already started back across the crossing when the reset came, which completes with OKAY. ``rst_n`` must stay low for at least three ``hclk`` cycles plus one ``clk`` cycle (7 ns at the rated clocks), so that the slave sees the reset before the units leave it. After a shorter pulse an access that was waiting for the core can still be performed after the release, whether it is answered ERROR or OKAY. The first access after the release is served normally once the release of the units has crossed to ``hclk``, that is two or three ``hclk`` cycles after the fourth rising edge of ``clk`` that follows the rise of ``rst_n``. No burst is sent in the first slot after the reset.
- Fabric reset alone (``hresetn`` low): ``hresetn`` must stay low for at least three ``hclk`` cycles. The AHB slave returns to idle and the transfer in flight ends without a response. ``hreadyout`` is high and ``hresp`` low once the first rising edge of ``hclk`` in the reset has passed, the third after power-up. An address phase sampled at any rising edge of ``hclk`` after ``hresetn`` rises is served. The core keeps running and keeps deciding superblocks. A write that was cut is done whole, with its own address and data, if its request had reached the core, and otherwise not at all. The first access after the release waits until the handshake of the old transfer has settled, that is until the request has been low for four ``hclk`` cycles and the acknowledge is low.

Scan
----

In scan shift ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz. The reset synchronizers then pass the reset pins directly. Every other flop is a scan flop, and each chain stays inside one clock domain with at most 600 flops. The core reset registers (``u_core_copies``) are scan flops too, so in capture each unit takes the reset value that was shifted into its copy. ``rst_n`` reaches only the common register, and a reset held on the pin reaches the units after two capture cycles. In functional mode ``scan_mode`` and ``scan_en`` must be 0.
