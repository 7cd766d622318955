Placement after the third timing round (integ-5)
================================================

The RTL of units-3 (the five unit branches and the core reset distribution) was merged and taken through synthesis, scan swap, floorplan, global placement and placement (``make place``, four threads), as in flow-4: three passes of ``repair_timing`` at placement, ideal clocks, SS with 5% OCV.

===========  ========  ==================================================  ===========  =========  ========  ==========
run          commit    RTL                                                 WNS (ps)     TNS (ns)   failing   cells
===========  ========  ==================================================  ===========  =========  ========  ==========
flow-4       f0baf03   units-2                                             -263.3       -111.9     2,420     345,170
integ-5      d73f6cb   units-3, K = 112                                    -149.2       -6.6       413       377,409
integ-5b     b37294e   units-3, K = 128                                    -113.2       -6.4       419       377,409
===========  ========  ==================================================  ===========  =========  ========  ==========

The two runs differ only in the scan chain count, which changes the stitching, the placement and therefore the repair. Their difference (36 ps at the worst path, equal TNS) is of the size seen from one placement to the next in units-2 and units-3.

integ-5b by unit::

    setup WNS -113.2 ps, TNS -6372.6 ps (SS, ideal clocks)
    unit         slack ps   failing  worst endpoint
    u_ahb           618.6         0  u_ahb.u_bus.state[4]$_DFF_P_/D
    top              40.3         0  scan_out[14]
    u_fwd          -113.2       181  u_fwd.column_even_triple[8]$_DFF_P_/D
    u_inv           -47.6       119  u_inv.u_tx4.row_partial[88]$_DFF_P_/D
    u_pred          -42.4        85  u_pred.u_dc.above_group_take[9]$_DFF_P_/D
    u_seq           -29.9        16  u_seq.u_issue.block_tx[1]$_DFFE_PP_/D
    u_cost          -28.9        18  u_cost.u_rate.g_lookup[0].band_hot[5]$_SDFF_PN0_/D
    u_quant           6.5         0  u_quant.g_lane[3].u_lane.s3_product[15]$_DFF_P_/D
    u_core_copies   550.7         0  u_core_copies.u_copies.g_copy[6].value$_DFF_P_/D

Every unit but the forward transform is now inside the -50 ps target. The forward transform's worst path is the predictor's output pick, four wire repeaters across the die and the column operand's x3 add, which ABC maps as a ripple of five MAJ cells::

       0.00 ^ u_pred.u_issue.dc_pick$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...       NOR2, AO21 (the pick), then BUFx12 and three BUFx16f across the die (about 230 ps)
     ...       XOR/XNOR x5, OR3, AND2, five MAJx2 in series (about 150 ps), XNOR, OAI21, AO21, OAI21
    1025.33 ^ u_fwd.column_even_triple[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -113.19   slack (VIOLATED)

In integ-5 the worst path was a wide fan-out of ``tx_type1`` in the rate model (-149.2 ps, 12 endpoints), and the sequencer's issue logic lost about 480 ps to wire repeaters between ``found_bsize`` and ``block_tx``; both are placement-dependent and fell inside the target in integ-5b.

Size: 377,409 cells, 53,932 um2, 66,615 flops (flow-4: 345,170, 49,400 um2, 59,034). By unit (cells, um2, flops): forward transform 129,567, 17,600, 14,110; inverse transform 100,876, 13,900, 13,700; rate and cost 67,030, 10,500, 19,346; predictor 39,572, 6,670, 12,293; sequencer 24,891, 3,310, 5,456; quantizer 14,142, 1,810, 1,513; AHB slave 617, 85, 164; core reset copies 14 flops. The cell area after the scan swap (58,788 um2) and the macros (10,438 um2) give an outline of 516.24 x 258.12 um at 52%. The core flops filled all 111 core chains of K = 112 to the limit of 600 in integ-5, so K is now 128: 127 core chains of at most 524 flops and the fabric chain of 92.

``make return-path`` on integ-5b: the return loop's worst slack is +36.9 ps at placement (7,980 chain registers, ``u_pred.g_chain[9].u_chain.g_above.g_group[3].pixels[31]``; flow-4 had +16.8). ``make design-report`` on the placed database: 52.8% of the core outside the macros, SLVT 0.40% of cells (1,824 of 450,869), 128 chains of 92 to 524 flops, each walked from ``scan_in`` to ``scan_out``.

The picture ``layout_integ5.png`` is integ-5b's detailed placement, drawn by ``scripts/layout_picture.py``.

Not run on integ-5b: the clock trees, hold, routing and the scan shift simulation. The stages after placement were developed on flow-4's database in the same hours (cts-2).
