Clock trees, scan enable tree and chain order (cts-2)
====================================================

These runs took flow-4's placed database (the RTL of f0baf03) through the tree stage again, to make the stages after placement work at this size before the RTL of the third timing round is placed. Six threads, one setup repair pass (``CTS_REPAIR_PASSES=1``), global routing without repair (``ROUTE_REPAIR=0``).

Scan enable tree
----------------

``scan_en`` reached 60,204 scan flops as one net, because ``func.sdc`` holds it by case analysis and ``repair_design`` leaves such a net alone (cts-1). The tree stage now builds its tree first, from square bins, leaves first::

    cts: scan_en level 0, 452 buffers for 60204 loads
    cts: scan_en level 1, 32 buffers for 452 loads
    cts: scan_en level 2, 2 buffers for 32 loads

That is BUFx12f leaves of about 133 loads in 16 um bins, then 64 um and 256 um bins. ``scan_mode`` has four loads and needs no tree.

First tree (be-1)
-----------------

The stage without hold repair took 2,042 s and gave, with propagated clocks and estimated wires::

    worst slack max -249.31
    worst slack min -99.76
    tns max -303653.84

As in cts-1 the clock gates sit on a tree of their own ahead of the registers (``Clock net "clk" for macros has 1174 sinks``, the registers' tree 18,640 sinks after clustering), and the worst enable path loses 337 ps to it::

     643.83 source latency u_cost.u_decide.state[2]$_SDFFE_PP0P_/CLK ^
    -336.66 target latency u_cost.u_decide.u_gate8.u_icg/CLK ^

Of the first 3,000 setup endpoints only 23 were clock-gate enables; the rest are the datapath paths of placement (inverse 1,304, forward 1,016, predictor 522), which the third timing round reworks.

Hold at the fast corner failed on 7,040 endpoints, the same number with ``scan_en`` left free: 5,506 scan inputs, 513 data inputs and the rest SRAM write data (worst -89.5 ps, ``u_inv.u_ti0.u_macro/wd_in[31]``). The scan inputs fail by skew between neighbours of a chain on different leaves, for example 515.7 ps against 650.6 ps at the two ends of one link (-74.5 ps).

Global routing of this tree did not end: after 8.4 minutes of pin access (1.49 million cell pins) the router spent its extra iterations giving up, one net at a time, the wider spacing rule that the tree builder had put on the root of every gated subtree::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_cost.u_tables.g_bank\[0\].g_word\[0\].u_gate.gated_clk

It was at extra iteration 18 of 50 after 45 minutes and was stopped. The tree is now built with ``-apply_ndr none``.

Chain order by clock arrival
----------------------------

Placement stitches the chains by location before there is a tree. The tree stage now plans a new order inside each chain (``flow/restitch.tcl``): the flops are taken leaf net by leaf net, latest clock arrival first, and by nearest neighbour inside a leaf, so that every link between two leaves runs from a later clock to an earlier one. Each chain keeps its flops, its ports and its hold buffers, and no chain ends on a synchronizer's first stage. ``flow/restitch_apply.py`` then relinks the chains in a database of its own, in Python (10 s for 112 chains); the same edits through OpenROAD's Tcl commands under a timed design had linked 32 chains in ten minutes. The tree stage is split into ``cts.tcl`` (4_1_cts.odb and the plan), the relink (4_2_relink.odb) and ``cts_repair.tcl`` (repair, 4_cts.odb).

After these runs (flow at 2529a62) the Tcl walk and order were taken out: the tree stage now writes only each leaf net's clock arrival (``clock_arrivals.txt``) and ``flow/restitch_apply.py`` walks, orders and relinks the chains in one place, by the same rule. On cts-2's tree (112 chains, 59,030 flops) the new step puts the same flops in every chain and relinks all 112 chains; the order differs from the earlier plan at 21,496 positions, because a leaf's arrival is now taken at its first flop in the design instead of its first flop in each chain, which reorders leaves whose arrivals lie within a few picoseconds. The tree and repair stages were not run again with the new step.

A first version of the relink looped for ever on chain 45, whose ``scan_in`` passes a port buffer: once the first flop's scan input was taken off, the buffer's output net held only the buffer's own output pin. The step through port buffers now counts loads only.

Repair after the reorder
------------------------

``cts_repair.tcl`` on the relinked tree (be-4, 2,243 s at six threads): one setup pass, then hold repair at both corners with a 20 ps margin and setup misses allowed::

    [INFO RSZ-0046] Found 9640 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -101.136 | -50261.148 | u_inv.u_tx4.column_partial[161]$_DFF_P_/SI
    final |       0 |   17793 |            0 |    +1.8% | -45.347 | -2892.702 | u_inv.u_tx4.column_partial[161]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -298.16
    worst slack min -45.25
    tns max -477906.91

Unlike cts-1, hold repair now ends: 17,793 hold buffers (1.8% of the area) take hold from -101.1 to -45.3 ps and its total from -50.3 to -2.9 ns. The count of 9,640 includes the 20 ps margin, so it cannot be compared with the 7,040 misses without margin before the reorder, and the effect of the reorder alone was not measured. The worst miss left is still a scan input, which the next run must trace. Setup moved from -283.4 ps after its pass to -298.2 ps with the hold buffers.

On the frozen RTL (cts-3)
-------------------------

The same stages then ran on integ-5b's placed database (b37294e) at four threads. The tree stage took 801 s, the relink 9 s and the repair stage 2,484 s::

    Clock net "clk" for macros has 1190 sinks.
    Clock net "clk_regs" for registers has 25617 sinks.
     693.48 source latency u_cost.u_burst.active$_SDFF_PP0_/CLK ^
    -378.56 target latency u_cost.u_decide.u_gate8.u_icg/CLK ^
     344.92 setup skew
    clk period_min = 1266.46 fmax = 789.60

    [INFO RSZ-0094] Found 4382 endpoints with setup violations.
    [INFO RSZ-0046] Found 12812 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -152.018 | -53344.020 | u_pred.g_chain[4].u_chain.g_above.g_group[3].pixels[0]$_DFF_P_/SI
    final |       0 |   14662 |            0 |    +1.4% | -134.134 | -15794.142 | u_pred.g_chain[4].u_chain.g_above.g_group[3].pixels[0]$_DFF_P_/SI
    worst slack max -273.46
    worst slack min -136.01
    tns max -188648.67

With propagated clocks and estimated wires setup is -273.5 ps (TNS -188.6 ns), against -113.2 ps with ideal clocks at placement: the clock gates' early branch (345 ps of setup skew on the worst enable path) and the spread of the register tree cost the rest. Hold repair ended with 14,662 buffers and left -136.0 ps. The worst endpoint is the first flop of chain 126, fed from its ``scan_in`` pin, whose input budget counts from the mean clock arrival (``at_mean_arrival``, 574.3 ps at the slow corner) while the flop's clock arrives at 716.6 ps::

    574.30   u_pred.u_dc.g_group[12].left_group[0]$_DFF_P_/CLK, the mean clock arrival
    603.73 v u_pred.g_chain[4].u_chain.g_above.g_group[3].pixels[0]$_DFF_P_/SI (through hold7348)
    716.56 ^ u_pred.g_chain[4].u_chain.g_above.g_group[3].pixels[0]$_DFF_P_/CLK
    -130.64   slack (VIOLATED)

The reorder takes the latest leaf first, which is the worst case for this port check. Starting each chain at the leaf nearest the mean arrival, with one link from the earliest leaf back to the latest, would bound both, and is left for the next run.
