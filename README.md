# intra_lane

`intra_lane` is one lane of a VP9 encoder core. For every 64x64 luma superblock it evaluates the ten VP9 intra modes at 4x4, 8x8, 16x16 and 32x32 transform sizes and returns, for each 8x8, the chosen block size, mode, transform size and cost. It takes one superblock per slot of 49,152 cycles at 1.0 GHz (four samples per cycle, N = 4) and is hardened as one flat ASAP7 macro with seven SRAM macros, with an AHB-Lite slave on a 500 MHz fabric clock for its cost tables.

![The present RTL's routed block after route-8: the placement coloured by unit, the cells that the flow added in grey, SRAM macros in grey boxes; the detailed router left no violation](runs/layout_route8.png)

The picture is route-8's routed block (5273623's flow on 0ce483c's RTL, 516.24 x 258.12 um): the placement of its 490,123 cells coloured by unit (green forward transform, blue inverse, light blue predictor, orange rate and cost, yellow sequencer) with the cells the flow added (tree, hold and repair buffers) in grey; the detailed router left no violation marker to draw. It is drawn by `scripts/layout_picture.tcl` and `scripts/layout_picture.py` from route-8's database; route-7's picture of 55879e5's RTL is runs/layout_route7.png, and route-5's, with its 1,685 markers in the channel between the north transpose SRAMs, is runs/layout_route5.png. The specification is [doc/spec.rst](doc/spec.rst), the ports, formats and registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst). The runs are recorded in [runs/](runs/README.rst).

**The block is not signed off.** The RTL is complete and bit-exact to the reference model, but it is 3.8 times its planned size. The present RTL is 0ce483c's: every slot start clears the blocks still in flight, and a running decision burst is no longer cut by the next context load (abandon_1.rst). Its block was built again from synthesis on this machine with 5273623's flow, which adds a root buffer at the `scan_en` port to the scan enable tree: placement reads -11.3 ps (rd-5), setup after the tree stage -163.5 ps† and hold -33.7 ps (cts-13), and global routing has no overflowing edge at -198.8 ps† (grt-8). Detailed routing ends with **0 violations** after pass 9 (route-8: 170,772 after pass 0, then 31,209, 25,512, 1,461, 196, 59, 25, 20, 20 and 0), 3.41 m of wire on M2 to M7 and 5.46 million vias. On it (fin-6, so-6): sign-off's lvs passes (7 of 7 items); the flow's timing on `final.spef` at SS reads setup **-196.0 ps**†, TNS -69.5 ns, and hold -37.9 ps; the return loop closes at +43.1 ps over 7,980 chain registers. Sign-off on it (so-7, eco_1.rst): drc PASS (3 of 3; no judged violation in the 271 windows drawn), corners PASS, parasitics PASS, placement PASS (4 of 4), grid PASS (7 of 7), macros PASS (11 of 11), antenna N/A; slack OPEN at func SS setup **-196.0 ps**† (2,042 endpoints; TT +141.4 ps, FF +211.3 ps) and hold **-32.0 ps** at FF at the source port registers; electrical OPEN with 1,322 pins over the slew limit at SS, the worst 1.0 ns at the scan enable tree's top buffer. Its routing check passes (6 of 6: no open among 486,793 signal nets, no short, no rule violation, no net above M7), and its clocks check passes all 16 items that measure the trees (port registers at most 41.6 ps from the mean arrival at SS, clock pin slew at most 54.5 ps at TT) and reported FAIL on one more, which asked for the removal of the pending row that still listed the check as not reported; the row is removed, and a second run without it was stopped before its end, after about 90 minutes, when this work landed (so-8, eco_1.rst). The routed figures below (route-7, fin-5, so-5) are those of 55879e5's RTL with d6b5490's flow (route_6.rst), where detailed routing ended with **0 violations** and sign-off's drc, lvs (0 shorts, 0 opens), routing, placement, macros, grid, corners and parasitics passed; slack was open at func SS setup **-141.2 ps**† and hold -37.4 ps at FF, electrical with 1,614 pins over the slew limit at SS and one over the capacitance limit, and the clocks check had not reported. The post-route ECO (`make eco`, 8663583) takes the tree stage's hold buffers off failing setup paths and repairs hold where the setup slack allows it: on route-8's database its repair reads setup -112.0 ps and hold +0.4 ps (eco-4, on the extraction and placement estimates), but its detailed routing was killed at the machine's memory limit at twelve threads (eco-route-1), so no ECO block is routed or signed off and `ECO = 1` is not the default. The tree stage of e12d769 mends the causes in the stage itself: hold is repaired within the setup slack before the pass that may break setup, the scan enable tree's top bins double and its long branches get repeaters, and slew is repaired after the trees with a 15% margin. From rd-5's placement it reads setup **-94.5 ps**†, TNS -54.7 ns, and hold +1.4 ps on the global routes with no overflowing edge, against grt-8's -198.8 ps† and -32.5 ps (cts-14, grt-9, tree_9.rst). That layout is not routed in detail, so the routed figures in this README are route-8's, made with 5273623's tree stage.

## Targets and results

The figures of integ-5b come from commit b37294e, the frozen RTL of the third timing round (units-3) with K = 128, and those of lane-3 and lane-4 from the fourth round's commits 38542a8 and 206569f. integ-6 placed 1db677d (lane-4's RTL with the predictor's fix for an abandoned superblock), and ci-9 is CI's dry run of that commit. The present RTL is 55879e5 (rd-3, bank_2.rst): 98c3d04 (rd-1, bank_1.rst, the register read of the rate tables taken first by copy group) with the rate unit's band decode and scan lookup reading per-element copies of the beat, size and mode. rd-3, fn-12, cts-9, grt-5, gsim-3 and the runs after them in bank_2.rst ran in a work tree whose content is that of 55879e5. route-5, fin-4 and so-4 (route_5.rst) continued that build with c6e1acf's flow, whose only change to the stages is `make detail-route-resume`; pin-1 ran f79d9e1's floorplan option and cts-10 197b50f's scan enable tree, each in a work tree and build folder of its own. cb1e089 is 1db677d with one row select copy per row sample in the forward transform; f769a87 adds an assertion only, so its netlist is the same. lane-5 placed it (and pl-9a again, with the same figures), and cts-5, grt-4 and route-2 took that placement through the tree, global routing and the first detailed routing pass. route-3 routed grt-4's database in two passes and wrote the filled database and GDS; final-1 is the project's own reports on it and so-1 the sign-off subsets on it (the configuration of 6055b6e; pending rows at the last commit); rand-1 ran the RTL's workload from random starts. so-2 is the deck run on route-3's GDS, stacmp and fin-2 the flow's timing of it on read-back parasitics (99270ed), and gsim-1 the workload on the netlist of each stage (final_2.rst). The bench figures name their runs.

Figures marked † are estimates, because they end on a pin of an SRAM macro or rest on the kit's SRAM models, which have one typical view (0.7 V, 25 C, a flat 50 ps setup and hold), read unchanged at SS and at FF. They are the setup slacks of the routed blocks, whose worst paths end at a transpose SRAM's write data, the hold slack at FF after route-5, which ended at the `above` SRAM's write data, the clock arrival at the SRAMs, and the power and IR drop, which include the SRAMs' power. The mark covers the endpoint counts, TNS and power shares given with them.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one superblock per 49,152 cycles | 49,152 cycles between bursts (`FIGURE superblock_cycles`) | bench-4, d73f6cb; ci-9, 1db677d |
| decisions | 65 words from slot cycle 42,000 | every word of every burst at its cycle, equal to the model, in twelve runs with assertions on, among them slots started during the burst and superblocks abandoned at 14 points of the slot (bench-6, ci-10); the earlier ten runs in bench-4 and ci-9 | bench-6 and ci-10, 0ce483c's RTL; bench-4, d73f6cb; ci-9, 1db677d |
| 4x4 return latency | at most 32 cycles (28 planned) | 28 from first prediction beat to a dependent block's first beat (assertion in `intra_pred`) | bench-4, d73f6cb |
| L8, L16, L32 | 64, 220, 800 planned | 80, 248, 838 from the stage latencies, unchanged; budgets derived again from the final pass (R15) | bench-4, d73f6cb |
| core clock | 1.0 GHz at SS with 5% OCV, placed WNS no worse than -50 ps | placed WNS -113.2 ps, TNS -6.4 ns, 419 endpoints (ideal clocks, scan flops, clock gates); every unit but the forward transform within -50 ps | integ-5b, b37294e |
| core clock, present RTL | as above | placed WNS **-11.3 ps**, TNS -182 ps (ideal clocks) on 0ce483c's RTL; forward transform -11.3 ps at 11 endpoints, predictor -6.6, inverse -5.7, quantizer -4.4, top-level ports -1.0, rate and cost +15.5, sequencer +18.9 (rd-5, abandon_1.rst). 55879e5's RTL: -16.0 ps, TNS -341 ps, with the pins placed after the cells and a buffer at each switching port; inverse -16.0 ps at 42 endpoints, predictor -13.1, rate and cost -8.5, forward transform -4.6; quantizer +1.3, top-level ports +2.6, sequencer +30.2 (route_6.rst; the same figures on the earlier machine and again from synthesis on this one). rd-3's floorplan, with the pins placed before the cells: -34.5 ps, TNS -274 ps (bank_2.rst); rd-1 (98c3d04) -122.7 ps, rd-2 -78.4 ps | rd-5, 5273623 on 0ce483c's RTL; rd-4, aae8dd3 on 55879e5's RTL; rd-3, 55879e5; rd-1, 98c3d04 |
| core clock, cb1e089 | as above | placed WNS -30.5 ps, TNS -1.38 ns, 182 endpoints; forward transform -30.5 ps (the predictor's DC pick across the die into the column triple), inverse -28.3, rate and cost -21.5, predictor -13.1, sequencer -9.9, quantizer -3.7 (lane_5.rst; pl-9a again the same) | lane-5 and pl-9a, cb1e089 |
| wire demand | no hotspot the detailed router cannot clear | at placement, RUDY over 10 um bins (`make density-map`): the rate tables' bank 18.2 um per um2 at the median (the rest 21.0), at most 32.7; the die's highest bin 63.4 (rd-3; rd-1 20.8, 40.5 and 63.1). Global routing of the present RTL leaves 2 overflowing edges, at the north edge among the scan ports (grt-5). On cb1e089 the bank was 48.5 at the median and its centre 97, where route-3's markers gathered | rd-3 and grt-5, 55879e5; rd-1, 98c3d04; pl-9a, cb1e089 |
| core clock, routed | 1.0 GHz at SS with 5% OCV, from the routed database | present RTL after route-8, sign-off's STA in func: setup **-196.0 ps**† at SS, 2,042 endpoints, TNS -69.5 ns, from `u_inv.row_beat[6]` into `u_inv.u_ti1.u_macro/wd_in[102]`; TT +141.4 ps, FF +211.3 ps (so-7); the flow's timing on `final.spef` at SS gives the same -196.0 ps† (fin-6). The ECO's repair on that database reads -112.0 ps† before routing (eco-4, not routed). 55879e5's RTL after route-7 (0 router violations): sign-off's STA in func setup **-141.2 ps**† at SS, 2,231 endpoints, TNS -63.6 ns, the same path as before; TT and FF meet (so-5); the flow's timing on `final.spef`: -141.2 ps†, TNS -63.6 ns at SS, +208.7 ps at FF (fin-5). After route-5's passes: sign-off's STA in func: setup **-160.4 ps**† at SS, 2,501 endpoints, TNS -93.1 ns; +129.1 ps at TT, +199.9 ps at FF; shift meets setup at every corner (so-4). The flow's timing on `final.spef`, one corner a session: -160.45 ps†, TNS -93.1 ns at SS, +213.2 ps at FF (fin-4). The worst is the inverse transform's `row_beat[6]` into its transpose SRAM's write data: about 770 ps of decode logic and ten hold buffers (330 ps), seven of them after the last gate, where every path into that pin passes. route-4's block read -157.5 ps† (fin-3). cb1e089: sign-off's STA at SS in func (so-1's files; the run had not ended): setup -215.8 ps†, TNS -231.0 ns, 4,897 endpoints, worst from the inverse transform's `row_beat[7]` into its transpose SRAMs' write data, through six hold buffers; TT +97.9 ps, FF +613.4 ps. The flow's own timing on the same SPEF: -215.77 ps†, TNS -231.0 ns at SS, +197.3 ps at FF (`make final-timing`, one corner a session). final-1's +25.4 ps was timed without extracted wires | so-5 and fin-5, d6b5490 on 55879e5's RTL; so-4 and fin-4, 55879e5; so-1 and fin-2, cb1e089 |
| core clock, RTL before | as above | placed WNS -68.5 ps, TNS -2.4 ns, 240 endpoints; forward transform -68.5 ps (a row operand select through three BUFx2 into the odd triple's add), fixed in cb1e089 by one select copy per row sample | integ-6, 1db677d (again as integ-6b, same figures) |
| core clock, runs between | as above | -71.9 ps and -151.7 ps; in both the worst is the predictor's DC pick across the die into the forward transform's column triple | lane-3, 38542a8; lane-4, 206569f |
| fabric clock | 500 MHz | AHB slave +618.6 ps at placement | integ-5b, b37294e |
| return loop | closes in one cycle, from the routed database | present RTL: **+43.1 ps** on route-8's routed database over 7,980 chain registers, at a predictor chain register (fin-6). 55879e5's RTL: **+40.5 ps** on route-7's routed database over 7,980 chain registers (`make return-path` on `final.spef`, propagated clocks, SS with OCV), at a predictor chain register (fin-5); +32.8 ps on route-5's (fin-4). cb1e089: -135.3 ps on its routed database (fin-2) | fin-5, d6b5490 on 55879e5's RTL; fin-4, 55879e5; fin-2, cb1e089 |
| hold at FF | no violation | present RTL after route-8, sign-off's STA, the same in func and shift: **-32.0 ps** at FF (385 endpoints, TNS -4.6 ns), -30.5 ps at TT (165), -29.3 ps at SS (114), the source port registers `u_seq.data_in` against their input budgets (so-7); the flow's timing on `final.spef`: -37.9 ps at SS (fin-6). The ECO's repair reads +0.4 ps on estimates (eco-4, not routed). 55879e5's RTL after route-7, sign-off's STA, the same in func and shift: **-37.4 ps** at FF (344 endpoints, TNS -6.1 ns), -33.8 ps at TT, -28.7 ps at SS, the worst the source port registers `u_seq.data_in` against their input budgets (so-5). After route-5, sign-off's STA, the same in func and shift: **-46.3 ps**† at FF, 187 endpoints (TNS -5.5 ns), the worst the `above` SRAM's write data from the predictor's edge register; -39.0 ps at SS (132, TNS -4.1 ns) and -36.0 ps at TT (159, TNS -4.3 ns), the worst the source port registers `u_seq.data_in` against their input budgets (so-4). The flow's timing on `final.spef`: -50.7 ps at FF, -46.1 ps at SS (fin-4). cb1e089: sign-off's STA (so-1's files): func FF -70.3 ps at 662 endpoints (TNS -13.2 ns), TT -79.3 ps (301), SS -100.7 ps (197); shift FF as func FF. The worst are the 128 source port registers against their input budgets; the flow's own timing on the same SPEF: -75.4 ps at FF (TNS -14.0 ns), -89.9 ps at SS. -64.5 ps after the tree stage's 14,869 hold buffers, -85.6 ps on the global routes | so-5, d6b5490 on 55879e5's RTL; so-4 and fin-4, 55879e5; so-1 and fin-2; cts-5 and grt-4, cb1e089 |
| clock trees | registers on port paths near the mean arrival | present RTL after route-8, sign-off's clocks check (so-8): the 448 `clk` port registers at most **41.6 ps** from the mean arrival at SS (mean 502.5 ps; 31.6 ps at TT, 26.3 ps at FF; none over 50 ps), the 70 `hclk` port registers within 1.5 ps, clock pin slew at most 54.5 ps at TT against 60, in both modes. 55879e5's RTL routed (route-7), on `final.spef` at SS (`make clock-report`, fin-5): `clk` registers 432.9 to 615.8 ps (mean 517.2, skew 182.9), clock gates 341.5 to 545.0 ps, SRAMs 489.0 to 589.0 ps†, `hclk` registers 54.3 to 66.1 ps. Each chain is turned after the tree so that both its ends are clocked nearest the mean: on the tree stage's estimated wires the farther end of each of the 128 chains lies at most 28.5 ps from the mean leaf arrival (median 16.0), where the old turn gave 93.1 ps and 45 chains over 50 ps (cts-12 probe). route-5 (old turn): registers 442.2 to 629.7 ps, skew 187.6 (fin-4) | so-8, 5273623 on 0ce483c's RTL; fin-5 and cts-12, d6b5490 on 55879e5's RTL; fin-4, 55879e5 |
| setup after the tree | as for the core clock | present RTL and flow (e12d769), rd-5's placement: -52.5 ps after the setup passes, -52.5 ps and hold -35.6 ps after hold repair within the setup slack (15,009 buffers), **-116.0 ps**†, TNS -24.7 ns and hold +13.0 ps after the pass that may break setup (4,170 more); on the global routes **-94.5 ps**†, TNS -54.7 ns, hold +1.4 ps, no overflowing edge (cts-14, grt-9, tree_9.rst). 5273623's flow, the same placement: -52.5 ps after the tree stage's setup passes, then **-163.5 ps**†, TNS -33.2 ns and hold -33.7 ps after its 15,545 hold buffers, most of the loss in hold buffers on the gates that the inverse transform's long `row_beat` select shares with short paths into its transpose SRAM's write data; on the global routes **-198.8 ps**†, TNS -69.9 ns, hold -32.5 ps, no overflowing edge (cts-13, grt-8). 55879e5's RTL, rd-4's placement: -95.3 ps, TNS -26.5 ns and hold -38.9 ps after the tree stage's repair (16,663 hold buffers); on the global routes -133.3 ps, TNS -70.0 ns, hold -44.7 ps, no overflowing edge (cts-12, grt-7). rd-3's placement, SLVT tree: -86.9 ps, TNS -29.0 ns, hold -61.0 ps after the repair; -116.7 ps, TNS -76.5 ns on the global routes (cts-9b, grt-5) | cts-14 and grt-9, e12d769 on 0ce483c's RTL; cts-13 and grt-8, 5273623 on 0ce483c's RTL; cts-12 and grt-7, d6b5490 on 55879e5's RTL; cts-9b and grt-5, 55879e5 |
| routing | M2 to M7, no violation | present RTL: **0 violations** after detailed routing's pass 9 (route-8: 170,772 after pass 0, 31,209, 25,512, 1,461, then 196 down to 20 and 0; 8,332 s at twelve threads, 43.4 GB), 3.41 m of wire, all of it on M2 to M7, 5.46 million vias; global routing with no overflowing edge (grt-8); sign-off's lvs (so-6), drc (so-7) and routing (so-8: 6 of 6 items, 0 opens among 486,793 signal nets, 0 shorts, 0 violations, 0 nets above M7; 5,406 s) pass on it. 55879e5's RTL: **0 violations** after pass 10 (route-7: 169,604 after pass 0, 31,065, 26,007, 1,369, then 190 down to 3 and 0; 5,199 s at thirteen threads, 43.2 GB), 3.43 m of wire, 5.47 million vias; global routing with no overflowing edge (grt-7). Sign-off's LVS on it finds no short and no open among 490,307 nets, and its deck no judged violation (so-5). The pins stand near their logic and none but `clk` in the channel between the north transpose SRAMs, where route-5's floorplan had packed 211 and left 1,681 of its 1,685 markers (route_5.rst) | route-8, grt-8 and so-8, 5273623 on 0ce483c's RTL; route-7 and grt-7, d6b5490 on 55879e5's RTL; route-5, 55879e5 |
| size | planned 100,000 cells (locked), 150,000 allowed after synthesis | 380,045 cells, 54,100 um2 on the present RTL (rd-5); 382,321 cells, 54,300 um2 on 55879e5 (rd-3); 381,370 cells, 54,200 um2 on 98c3d04; 380,437 cells, 54,100 um2, 67,150 flops on cb1e089 (380,572 on 1db677d; 377,409 on the frozen RTL) | rd-5, 0ce483c; rd-3, 55879e5; rd-1, 98c3d04; lane-5, cb1e089; ci-9, 1db677d; integ-5b, b37294e |
| outline | 2:1 at 52% starting utilization | 516.24 x 258.12 um; 52.8% after placement, 57.4% of the core outside the macros on 55879e5's routed database (`make design-report`, fin-5; 56.8% on route-5's) | integ-5b, b37294e; fin-5, d6b5490 on 55879e5's RTL |
| scan | chains of at most 600 flops, one clock domain each | K = 128 chains of 92 to 529 flops, stitched by placement and reordered by clock arrival after the tree (`make design-report` on the routed database, fin-5); the shift simulation passes through all 128 chains of the final netlist (`make scan-shift`; fin-5, and fin-3 with 67,203 scan flops) | fin-5, d6b5490 on 55879e5's RTL; fin-3, 55879e5; final-1, cb1e089 (92 to 528, 67,131) |
| SLVT share | at most 25% of cells | 3.92% of the routed database's 494,191 cells (19,396, with the SLVT clock tree; `make design-report`, fin-5); 3.99% on route-5's; 0.93% on cb1e089's routed database with an LVT tree | fin-5, d6b5490 on 55879e5's RTL; fin-4, 55879e5; final-1, cb1e089 |
| coverage | 90% of lines and branches | 99.84% of lines, 99.45% of branches (`signoff run --only coverage`, in CI) | fn-12, 55879e5's RTL; fn-11, 98c3d04's RTL; fn-10, cb1e089 with bench-5's bench; ci-9, 1db677d |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (survivors 5, 97, 100 and 103, each argued equivalent, none proved by a tool) | fn-12, 55879e5's RTL; fn-11, 98c3d04's RTL; fn-10; ci-9, 1db677d; mutants-5 |
| static IR drop | at most 3% per rail | **0.82%**† (5.77 mV on VDD, fed over its M9 pin shapes) at 200.0 mW† from the workload on the final netlist (internal 116.5, switching 53.4, leakage 2.2, SRAMs 47.8 mW); sign-off's power and IR items pass. On cb1e089 there was no figure (the relink fault) | so-3, 55879e5; so-1, cb1e089 |
| hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC | 55879e5's RTL after route-5: GDS (707 MB), DEF, netlist and SDC of the routed block (`make finish gds`), its SPEF (`build/flow/final.spef`), the abstract LEF (`build/flow/intra_lane.lef`, 516.24 by 258.12 um, 553 pins) and Liberty timing models at SS and FF (`make views`, `build/flow/intra_lane_slow.lib` and `_fast.lib`, one corner a session, from `func.sdc` without its driving cell). The views are written from a block that still has router violations; the scan shift passes through all 128 chains of its netlist | fin-4, 55879e5 |
| sign-off | SIGNOFF PASS in both modes | not passed. On route-8's block (so-6, abandon_1.rst; so-7 and so-8, eco_1.rst): lvs PASS (7 of 7), drc PASS (3 of 3), routing PASS (6 of 6), corners PASS (11 of 11), parasitics PASS (3 of 3), placement PASS (4 of 4), grid PASS (7 of 7), macros PASS (11 of 11), antenna N/A; slack OPEN (func SS setup -196.0 ps†, hold -32.0 ps at FF), electrical OPEN (1,322 pins over the slew limit at SS; the capacitance items pass); clocks 16 of 17 items passed, the 17th the stale pending row, since removed, and not run again; the function, size, structure, crossings, power, ir, sdc, constrained and exceptions checks not run on it. On route-7's block (55879e5's RTL; so-5, route_6.rst): drc PASS, lvs and routing pass every layout item (their empty pending rows removed), placement, macros, grid, corners and parasitics PASS, antenna N/A; slack OPEN (func SS setup -141.2 ps†, hold -37.4 ps at FF), electrical OPEN (1,614 pins over the slew limit at SS, one over the capacitance limit); clocks not reported when the run was stopped; the function, size, structure, crossings, power, ir, sdc, constrained and exceptions checks not run on it. Before: On the present RTL's routed block after route-5 (so-4, subsets with their own output folders, route_5.rst): drc PASS (the deck finds no judged violation in the 271 windows drawn; its stale pending row removed), placement PASS (4 of 4), macros PASS (11 of 11), grid PASS (7 of 7), antenna N/A; lvs OPEN (80 shorts), routing OPEN (1,649 violations, no open net), slack OPEN (func SS setup -160.4 ps†, hold -46.3 ps† at FF), electrical FAIL then listed (35,717 pins over the slew limit, 28 unbuffered ports), corners PASS (11 of 11), parasitics PASS (3 of 3); clocks FAIL then listed (port registers 68.6 ps from the mean arrival at SS against 50, 5 of 448; clock pin slew 67.4 ps at TT against 60 at the core reset synchronizer), exceptions PASS (3 of 3), constrained PASS (19 of 19), sdc FAIL (no `[[timing.port]]` entry gave the scan ports their func budgets, driver and load; the entries are added to `signoff/intra_lane.toml` and `--early` passes with them, but no timing run on the routed block has read them). On route-4's block (so-3): size OPEN (listed), structure PASS (7 of 7), crossings PASS (7 of 7), power and ir pass every item but the stale pending rows (removed). Function checks pass on its RTL (fn-12). On cb1e089's routed block (so-1, so-2): placement, grid and macros PASS, drc OPEN (2,553), lvs OPEN (2,259 shorts) | so-6 to so-8, 5273623 on 0ce483c's RTL; so-5, d6b5490 on 55879e5's RTL; so-4, so-3 and fn-12, 55879e5; so-1 and so-2, cb1e089 |

## State

Closed (the figures above name the runs and commits that gave them):

- Specification, interface, and the review table with R1 to R21. R16 to R20 came from a second review of the plan: edges of a lost or reset neighbour (R16), a late source beat (R17), a cost bank rewritten while in use (R18), a fabric reset during a register write (R19) and a quantizer level beyond 16 bits (R20). Each has a directed scenario in the bench, and R16, R18 and R19 were fixed in the RTL and the model after their scenarios failed. R21, an abandoned superblock's block in flight reaching the next superblock, came up in the RTL and was fixed there.
- Reference model in Python with 104 tests, including an independent cross-check of its VP9 transforms, predictors, scans and tables.
- Full RTL of all six units, the AHB-Lite slave and the wrappers, at N = 4 with both cost banks, restructured for placed timing in two rounds. units-2: selects and enables decoded a cycle ahead into local copies, the source port registered at the pins, the predictor's issue port a cycle early, and the decision-table lookup registered at both ends. units-3: the predictor's DC sums from registered pair sums and its output picked after the registers, the transforms' adders as kept prefix adders with carry-save trees and registered digit enables, the cost add over two phases, the quantizer's rounding split after its port, and the core reset through a common register and kept copies for each unit (every unit leaves reset two cycles later than before, all in the same cycle). After the freeze a fourth round (lane-1 to lane-4) took each change from a whole-lane path report: the forward transform's input adds and operand selects, the 4-point inverse's products and finish kind, one copy of the context load for the rate and cost unit, the sequencer's block fields and the predictor's DC select.
- An early `src_slot` no longer reaches the next superblock: every slot start holds the pipelines that carry blocks (the sequencer's issue side, the predictor's issue and return, both transforms and the quantizer) in reset for 16 cycles from the context load, which replaced the tag-based drops in the inverse transform, the predictor and the rate unit (0ce483c). A running decision burst is no longer cut by the next context load, so a slot that starts from slot cycle 41,999 on gets the whole burst. The runs `early_slot` (cuts at 41,999 to 42,063) and `abandoned` (14 cut points from slot cycle 64 to 42,100, and a 64x19 superblock cut in its final pass) failed on f294ee8's RTL at every cut point but 42,063 and the coverage cuts, and pass on 0ce483c's; `stream_errors` still cuts three superblocks with a DC or final-pass block in flight.
- Self-checking testbench with twelve runs, all passing on the present RTL with assertions on (bench-6 on 0ce483c's RTL: the ten earlier runs in 1,120 s and `early_slot` and `abandoned` in 651 s; the ten runs in bench-4, again on 206569f and ad2d589 before their merge, in CI's dry run ci-9, and on cb1e089 in fn7, 1,897 s). The unit benches of all seven units pass (`make unit-benches`, 0ce483c's RTL); the inverse transform's, the predictor's and the sequencer's pull the pipeline reset at their abandoned superblocks, and the inverse transform's fails with a reset of one cycle. The survivors 14 and 99 of ci-8 fail new scenarios of `extremes` (mutants-4, ci-9). Survivor 100 of ci-9 changes no used output: the DC value holds over every used beat of a DC block, which a probe measured over the ten runs and the assertion `a_dc_steady` now checks (mutants-5).
- Four-state reset check (`make xcheck`): no control output is unknown after reset (`xcheck: 1 passed, 0 failed` on cb1e089, again on 98c3d04 and on the present RTL, 55879e5's content, in about 15 minutes).
- The `core_reset` failure of gsim-2 was the bench's (bench-5, bench_5.rst): the read it placed in the first `hclk` cycle after a core reset's release went up after a rising edge of `hclk` and down before the next, so the slave never took it, and the bench judged the stale read data, which is 0 only from a zero start. Every data phase now fails the run if it ends in its first cycle (every access has wait states), which fails `core_reset` with the old timing of that read; with the read moved off the edge the case gets the ERROR that the specification asks for and passes from zero, all-ones and random starts, and the ten cases pass with assertions on. The RTL did not change.
- Constraints for `func` and `shift`, and the flow through detailed placement with the floorplan, grid, scan swap and scan stitching built from the data flow, and timing repair at placement; the floorplan check passes every item and catches its planted fault.
- Scan: 128 chains stitched by placement inside one clock each, none ending on a synchronizer's first stage, and a shift simulation of the netlist (`make scan-shift`) that passes through every chain and catches a cut chain (scan-1, on the trial netlist with 112 chains). After the clock trees each chain is reordered by clock arrival (cts-2).
- Coverage runs in CI with the bench, mutation and lock checks.
- RTL freeze at b37294e. The outline derived from its netlist, 516.24 x 258.12 um at 52% (doc/spec.rst), is held from then on (`FROZEN_OUTLINE`), and integ-5b's floorplan is built on it. A later RTL change needs a reason from a report, a review or a failing test.
- Timing at placement on the present RTL: -11.3 ps (rd-5, 0ce483c, abandon_1.rst) against the -50 ps target; -34.5 ps on 55879e5 (rd-3, bank_2.rst). The return loop closes on its routed database (+32.8 ps after route-5, fin-4), and sign-off's power and IR items pass there (200.0 mW†, static drop 0.82%†, so-3, on the same netlist with route-4's wires); both are figures of a layout that still has router violations.
- On 55879e5's routed block after route-5 (so-4, route_5.rst): sign-off's `drc` passes (the GDS holds every wire, via, pin and cell of the database, and the kit's deck finds no judged violation in the 271 windows that sign-off draws, one of them the channel of the router's markers; 173,346 markers lie in 16 rules that sign-off does not judge), and placement, macros and grid pass; antenna is N/A (the kit has no antenna rules). The pending row for `drc` is removed.
- Timing at placement on cb1e089: -30.5 ps (lane-5) against the -50 ps target, after one row select copy per row sample took the forward transform's operand path off the top (lane_5.rst).
- `signoff run --early` on the placed database: PARTIAL, with lock, placement, exceptions, constrained and sdc passing (ci-9, 1db677d; early-7 on lane-5's global placement, cb1e089).
- CI: `.ci/run` on a clean clone of 5273623 passed every step (6 passed, 0 failed; ci-10, abandon_1.rst): the model tests, the four-state check, the flow through global placement with `make check-floorplan` and its two faults, `--early` on that global placement, and the function check (design, bench with twelve runs, coverage, mutants). CI's run on a clean clone of c9cef22 (8663583's ECO stage, which CI does not run, and the floorplan check's routing-layer item) passed in 4,615 s; its output is not kept. The commits after it change documents, records, `signoff/pending`, a comment in the bench and the tree stage (e12d769), which CI does not run.

Open:

- Setup at placement on 55879e5's RTL (rd-3): -34.5 ps, within the -50 ps target, after the rate unit's lookup took per-element copies of beat, size and mode (bank_2.rst). The worst path is now the sequencer's cost load copy across the die into the decision's level select. The type copies of rd-2 were merged by synthesis once they took a synchronous reset, so the copies hold the mode as plain flops; no check looks for the 32 mode copy flops in the netlist, and a synthesis that merged them would bring back the -78.4 ps of rd-2.
- The read's first level is held by `(* keep *)` on `g_group[k].read_term`; a synthesis that ignored the attribute would regroup the OR and bring the hotspot back, and no check looks for those nets in the netlist.
- PLACE_PARTIAL_BLOCKAGE (a partial blockage for global placement only) moved the bank east out of the box with its wire demand unchanged (pl-9b); it stays empty.
- The margin at placement rests on one path: the predictor's DC pick across the die into the forward transform's column triple (-30.5 ps on lane-5) read -71.9 and -151.7 ps in lane-3 and lane-4 with nearly the same RTL, so placement decides it. A structural fix (the predictor placed against the forward transform, or the triple taken from a copy at the forward transform's edge) is not made (lane_6.rst, lane_5.rst).
- Area: 380,045 cells against 150,000 (rd-5, 0ce483c; 382,321 in rd-3; 380,437 in lane-5, 380,572 in ci-9). The rate and cost unit's two token cost banks in flops, the forward multipliers and the inverse engines are the largest items, and the third timing round added 9% (kept adders, carry-save trees, enable copies).
- Clock trees (cts-5 on lane-5's placement): gates over 64 sinks split by cluster, `scan_en` buffered as a tree before the clock trees, no wider spacing rule, and the chains reordered by clock arrival with each chain started near the mean arrival. The register leaves spread over 185.8 ps (218.3 on cts-3) and the gates land 75 ps ahead of the registers on average; setup after the tree stage's repair is -241.6 ps (TNS -93.2 ns) and hold -64.5 ps after 14,869 hold buffers, its worst a source port register against its budget from the mean arrival. A tree balanced across gated and free branches is the main open item for setup after the tree. After routing and extraction the registers spread over 236.9 ps at SS (fin-2). The tree builder's `-balance_levels` gave a tree with the same buffer counts (cts-6), and `-no_insertion_delay` drew the gates together but spread the registers further (219.3 against 188.0 ps on estimated wires, cts-7; final_2.rst). cts-6 (the mended relink on the same tree) repaired to -370.3 ps with 15,318 hold buffers, its worst path the predictor's DC pick across the die, and reads -163.6 ps (TNS -165.8 ns), hold -88.0 ps and 73 overflowing edges on its global routes, against grt-4's -176.5 ps, -85.6 ps and 57. On the present RTL a tree of SLVT buffers (`CTS_VT=SL`, cts-9b) is 63 ps shorter than the LVT tree (cts-9a) on average and spreads the registers over 182.3 ps against 213.2 on estimated wires; after the stage's repair setup is -86.9 ps against -106.0 and hold -61.0 ps against -88.6, with 18,120 hold buffers. The spread is still most of the setup and hold loss after the tree.
- Routing of the present RTL (0ce483c): detailed routing ends with 0 violations after pass 9 on rd-5's placement (route-8, 8,332 s at twelve threads, 43.4 GB peak); sign-off's lvs (so-6), drc, placement, macros and grid (so-7) and routing (so-8) pass on it. On 55879e5's RTL, route-7 (route_6.rst) ended detailed routing with 0 violations, and sign-off's drc, lvs and routing passed their layout items on it (so-5), after `flow/pins.tcl` moved the pins out of the channel between the north transpose SRAMs where route-5's markers gathered.
- Bench speed: the twelve runs take 1,771 s in Verilator (bench-6; the ten earlier runs 1,436 s in ci-9) against 40 s, which makes the mutation check long and keeps gate simulation out of CI.
- Return loop: +32.8 ps on the present RTL's routed database after route-5 (fin-4; +32.6 ps after route-4, fin-3), with its router violations still in; on cb1e089 -135.3 ps on the routed database (fin-2, on `final.spef`, propagated clocks), after -10.6 ps at placement (lane-5) and -107.8 ps after the tree on estimated wires (cts-5). Its worst path is launched 95 ps later than it is captured and carries four hold buffers, so the clock tree's spread and the hold repair cost it more than its logic; the routed layout still has router violations, so the figure holds for the wires as they are.
- Timing of the routed block: the flow's final timing, return loop and clock report used no extracted wires until 99270ed (the timer ignored the extraction left in its session; stacmp). They now read `final.spef`, and at SS agree with sign-off's STA (-215.77 ps†). The clock tree spreads the registers over 236.9 ps at SS (fin-2), the hold repair after the tree then adds 14,869 buffers, and those buffers stand on setup paths. Neither of the tree builder's options tried (cts-6, cts-7) narrows the registers' spread. The post-route ECO (`make eco`) has repaired route-8's database but not routed it (eco_1.rst).
- Setup after the tree on the present RTL (cts-13, grt-8): the tree stage's setup passes leave -52.5 ps, and its hold repair (15,545 buffers) brings that to -163.5 ps†, -198.8 ps† on the global routes, against -95.3 and -133.3 ps on 55879e5's RTL (cts-12, grt-7). The worst path is the same, the inverse transform's `row_beat[6]` into its transpose SRAM's write data, now with nine hold buffers after the last gates that every path into that pin shares, placed there for the SRAM model's flat 50 ps hold. The hold at the source port registers (`u_seq.data_in`, -32.1 ps at FF on placement estimates) stays, although the path has +426 ps of setup slack; the repair stops after two hold buffers there, and why was not found.
- Post-route ECO (eco_1.rst): on route-8's database, removing the 1,321 hold buffers that stood on failing setup paths and repairing hold where the setup slack allows it gave setup -112.0 ps† and hold +0.4 ps on the extraction and placement estimates (eco-4, 3,603 new buffers, no cell moved), against -196.0 ps and -32.0 ps signed off. Its detailed routing was killed at the machine's 47 GB at twelve threads in the first pass (eco-route-1); a run at six threads did not fit in the session. Setup repair on the read-back extraction stops with RSZ-0074 and is off. The same change of hold repair in the tree stage itself (e12d769) gave -94.5 ps† and hold +1.4 ps on grt-9's global routes, not yet routed in detail (tree_9.rst).
- The scan enable tree's top wires: 1.0 ns of slew at `scan_en_tree_3_0_0/A` at every corner on route-8's block (so-7). The root buffer at the port (494.7, 256.8 um) drives the two top buffers at (160.5, 152.6) and (431.2, 152.0) um, 438 and 169 um away, and the top buffers drive 16 and 12 buffers of the 80 um level spread over up to 280 by 210 um, whose inputs read up to 0.63 ns; the wires were read from route-8's `final.odb`. The 320 um bins of `SCAN_EN_BINS` were too coarse for ASAP7's resistive wires. e12d769 doubles the bins above 80 um and puts repeaters on every branch over 90 um. On grt-9 no load above the 80 um level is more than 83.1 um from its driver, but the slew on routed wires has not been measured (tree_9.rst).
- Timing and electrical limits of 55879e5's routed block (so-5, route_6.rst): setup misses only at SS, -141.2 ps† in func at 2,231 endpoints, the worst into a transpose SRAM's write data through the tree stage's hold buffers on its last stages, so the long path pays for the hold margin of the short ones. Hold misses by 28.7 to 37.4 ps at every corner in both modes, at the source port registers against their input budgets. Slew exceeds the SDC's 320 ps on 1,614 pins at SS, the worst at the inputs of two top buffers of the scan enable tree (1.06 ns), not yet looked into; no flop's scan enable pin is over (the 5 um tree, worst 82.3 ps, fin-5); one pin is over its capacitance limit. Sign-off's clocks check on this block had not reported when its run was stopped, so the port registers' distance from the mean arrival (68.6 ps on route-5, so-4) and the clock pin slew at the core reset synchronizer (67.4 ps at TT) were not judged again on that block; on route-8's block sign-off's clocks check reads them at 41.6 ps and 54.5 ps, within their limits (so-8); the chain turn of d6b5490 puts the chain ends within 28.5 ps of the mean on estimated wires (cts-12). On route-8's block (so-7) sign-off's STA reads func SS setup -196.0 ps† and hold -32.0 ps at FF, and 1,322 pins over the slew limit at SS, the worst still at the scan enable tree's top buffer (1.0 ns) behind the root buffer of 5273623.
- Netlist checks on the routed block (so-1, route_3.rst): structure passes with the ignored AHB-Lite pins and the three read data bits that are always 0 listed, crossings passes (7 of 7), and the shift simulation passes through all 128 chains of the final netlist (67,131 scan flops, final-1); the same passed on grt-4's netlist (checks-2). The register access between `hclk` and `clk` is listed as a synchronized request and acknowledge with held data both ways, and the core reset copy's path into `u_core_ready_sync` as a reset.
- Function of the routed netlist (gsim-1, final_2.rst): the workload passes on the netlists of synthesis, the scan swap, placement and the clock trees, and fails from the chain relink on, which moved the inputs of 20 repair buffers that also drive logic. The relink now stops at such a buffer and fails if any connection outside the chains moves (`make restitch-fault` shows it failing on the old walk), and `make gate-workload` runs the bench on a netlist. Route-3's database keeps the fault until the stages from the tree on run again. Sign-off's gate simulation, equivalence and comparison with the RTL have not been run as checks.

Known weaknesses, found by the unit benches, by reading the RTL or by the review, and not yet tested at the top level:

- The edge tags hold positions, not frames: after a frame of one superblock row, a frame whose superblock (0, c) is lost lets (1, c) take the old row as its above edge without the flag (R16).
- The model writes no edges for a slot cut after the burst, where the lane writes the edges of a final pass that has ended. The `extremes` and `stream_errors` runs cut slots early in the final pass and after the burst while a final-pass block is still in flight, but no run cuts a slot after its final pass has ended.
- The AHB slave cuts a transfer that a master starts while `hresetn` is still low after two cycles, with an OKAY and no data (AHB-Lite masters drive IDLE in reset).
- The fabric-reset sweep checks the AHB responses and read data; the match of every register write reaching the core against the AHB writes ran only in a bench version that reached inside the design, which sign-off does not allow, and the loading rule of the held access is asserted in `ahb_bus_fsm` instead.
- The predictor's same-cycle bypasses and its shared window port are correct only for the present stage latencies; assertions in `intra_pred` flag a change.
- The forward transform has no saturation, because its results cannot exceed 16 bits for 9-bit residuals; assertions check the bound.
- Mutant 99 of mutants-2 (`state == MERGE` stuck at 1 in `cost_decide`, 101 in mutants-1) cannot change any output, by an argument over the cycles at which `merged_cost` is read; no tool has proved it. Mutant 95 of mutants-2 (the row-2 clock-gate enable of the 4-point inverse stuck at 1) cannot change any output either: the register is read only in the cycle that the last row of a 4x4 block arrives, which always follows row 2 of the same block (the quantizer's valid stages reset together). Two checks of that in a scratch copy held on all ten runs; no tool has proved it.
- The predictor's port selects are stale in the cycle right after a window load; this is correct only because window loads are at least four cycles apart, which the assertion `a_load_apart` checks.
- The predictor's edge capture at `final_done` adds a pending DC write (`left_final`) that no test reaches: a copy without it passes the unit bench.
- The pipeline reset lasts 16 cycles at every slot start. A single cycle leaves the inverse engines' unreset planned selects and leaving flags with the dropped vectors' events (its unit bench fails with one cycle and passes with two to fifteen), and no bench shows that 16 covers every unreset register behind a reset one in the other units; they pass with one. The next superblock issues at slot cycle 64, so the length has room but no derivation.
- The final-pass scan takes the decision-table answer three cycles after its index, and the gap count of the previous block hides that with two cycles to spare; an assertion in `seq_issue` checks it.
- The evaluation start is taken from the registered slot strobe, so a slot that starts at the pins in the engine's start cycle (a slot of exactly 57 cycles) starts the engine and aborts it a cycle later, where the earlier RTL held the start off. The benches never cut a slot there.
- The predictor's DC sums keep pair sums of the groups. No test returns one group of a pair in the issue cycle while its partner is kept: a copy that drops the late partner from a single-group pick passes the predictor's unit bench. The assertion `a_one_late` holds that a DC block never has a late word on both sides.
- The rate and cost unit and the inverse transform each take one reset copy: the cost copy spans most of the die (an estimate before repair put its far loads at -15 ps) and the inverse copy drives 203 loads. No assertion checks that the reset copies stay equal, and the common reset register samples the synchronizer's asynchronously asserted output, with a cycle to settle.
- The rate model's `since_load` count saturates at 7, below the nine-cycle margin it guards.
- The forward transform's column beat selects rely on the beats of a block being consecutive (asserted).
- Yosys's `read_slang` left a flop's input undriven where it came from a function call inside `always_ff`, and synthesis then removed the inverse transform's column engine while its unit bench still passed; the inverse transform no longer uses that pattern and the lane's `check -assert` is clean, but no check looks for the pattern itself.
- Mutant 5 of ci-8 (bit 9 of the second-level majority in the inverse engine's `compress`, stuck at 1 in `level[i + 1] & level[i + 2]`) cannot change any output: for the row multipliers 16 to 19 every digit word has at least twelve zero low bits, so the carry word of the first triple is zero below bit 13 and bit 9 of the AND is 0 whatever the mutant does. No tool has proved it.
- Mutant 100 of ci-9 (`first_beat` stuck at 1 as the load of `dc_pixel` in `pred_issue`) survives. It is argued equivalent on every used beat (mutants-5), and `a_dc_steady` checks the property the argument rests on, but no tool has proved it.
- Within one superblock the one-bit `inflight` of the predictor is still cleared by the previous final-pass block two cycles after the next one issues, which is harmless only because no pass start follows the final pass (argued, not asserted).
- The `early_slot` cut at 42,063 passed on the RTL before the burst was mended, because the burst ends before that context load; it checks the end of the window and catches nothing by itself.
- The new cut scenarios (`stream_errors`, `extremes`) rely on the final pass launching its blocks at the slot cycles between 41,666 and 42,504 that a probe copy of the RTL printed; the bench cannot see launches, so a schedule change would make them miss their target without failing.
- The sequencer loads a block's fields on every decision-table answer while it scans, and reads them only in BLOCK, which only an aligned answer enters; no assertion checks that argument.
- The inverse engine and the 4-point inverse each carry their own copy of the carry-save `compress` function and of the kept prefix adder (`g_add`), and inside each adder the two prefix loops differ only in their level range. One adder module and one package function would serve both; they were left as they are because the change would alter the mutation draw after the last CI run.
- The scan shift simulation has no delays and checks shift only, not capture or the reset bypass.
- The four-state check makes no AHB access and sends no burst.
- The two request properties of `ahb_bus_fsm` have no reset condition, and `a_reload_apart` in `pred_dc` is disabled only by its unit's reset copy, so all three fire in the first cycle from a random start, before reset has acted (rand-1, route_3.rst); the bench's runs start from zeros, where they hold.
- The shift simulation (`make scan-shift`) passed on the relinked netlist that fails the workload: it checks the chains only, not that the logic kept its connections. The relink's own check (99270ed) now covers that step; no check compares the logic of the netlists before and after the other stages, whose edits gsim-1 covered by simulation only.
- `make gate-workload` runs two-state and without delays; it cannot show a hold race or an X that the RTL hides. Its cell models start their flops at 0 inside the cell, which is logical 1 at an inverting output.
- The ten bench cases have run on one gate-level netlist only, the present RTL's tree stage netlist (gsim-3, all pass); the final netlist ran `workload` and `core_reset` (both pass, fin-3). Both runs are two-state and without delays.

Every known miss is a row in `signoff/pending`. The block is one flat level, so flat timing across levels does not apply.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (`signoff/intra_lane.toml`), and OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3.11 (standard library only). The flow reads the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) in place and copies none of its files. The build folder `build/` is made by the flow and is never committed.

## Testing

CI runs `.ci/run`, which runs the test command:

    make ci

`make ci` (`scripts/ci.sh`) runs the model's tests, `signoff run signoff/intra_lane.toml --only lock,design,bench,mutants,coverage`, the four-state reset check, the flow through global placement with its floorplan and scan check (`make ci-flow`), the check on a planted floorplan fault, and `signoff run signoff/intra_lane.toml --early` on the placed database. A step that fails and is listed in `signoff/pending` counts as a listed miss, and the closing line gives the counts. The lock, design, bench, mutation and coverage checks run in the background on eight cores beside the flow, each `signoff run` with its own output folder. The whole run takes about 67 minutes at the present size (ci-8), most of it the function step beside synthesis, global placement and the floorplan check.

| target | what it does |
|---|---|
| `make model-test` | the reference model's unit tests, including the independent cross-check |
| `make bench` | every testbench run in Verilator, with its time |
| `make unit-benches` | the unit benches of the seven units in turn, with their times |
| `tests/unit/place_unit.sh MODULE` | one unit mapped as the lane is, placed alone on a square die and timed at SS (units-2) |
| `make xcheck` | four-state Icarus simulation: no control output is unknown after reset |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved as a database under `build/flow/`; placement stitches the scan chains, buffers every switching port but `scan_en` and repairs setup. The pins are placed by `flow/pins.tcl` at the floorplan, again after a first global placement pass and again after stitching, with `clk` alone in the channel between the north SRAMs; `PIN_SPREAD_TRACKS` above 0 spaces them further (off by default; pin-1) |
| `make cts`, `make global-route`, `make detail-route`, `make finish`, `make gds` | the stages after placement, with both corners loaded: clock gates over 64 sinks split by cluster (`flow/split_gates.py`), the scan enable's buffer tree, clock trees of SLVT buffers (`CTS_VT=L` for LVT) with the SRAMs on register leaves (`CTS_ARGS` adds options to the tree builder), the chains reordered by clock arrival, turned so that both ends of each chain are clocked nearest the mean arrival (`flow/restitch.tcl` records the arrivals, `flow/restitch_apply.py` orders and relinks, and fails if any connection outside the chains moves or a net keeps the name of a port it left), setup and hold repair (`flow/cts_repair.tcl`), routing on M2 to M7 with the last global overflow left to detailed routing (which reuses global routing's access points), fill with both Vt flavours' fillers and decaps, and the GDS streamed with the cells' layouts. ASAP7's technology LEF has no antenna rules, so the antenna check after routing has nothing to repair |
| `make detail-route-resume` | more detailed routing passes on the routed database (`ROUTE_RESUME=1`, up to pass `ROUTE_ITERATIONS`), written back to `5_2_route.odb`; the previous log and marker report are kept as `detail_route.N.log` and `5_2_route_drc.N.rpt`. The router leaves the routed nets alone in its first three passes, which only count the markers, and repairs from the fourth |
| `make eco` | the post-route ECO, in two steps. `flow/eco.tcl` (`5_3_eco_repair.odb`), on the routed database's own extraction with placement estimates for the nets it changes: the hold buffers with negative setup slack at their output removed, hold repaired where the setup slack of the failing loads allows it, setup repair by sizing (off: it stopped with RSZ-0074 in eco-2 and eco-3), the last hold misses repaired against setup, new cells legalized with all others locked, and the wires of every touched net removed. `flow/eco_route.tcl` (`5_3_eco.odb`): global routing for guides, and detailed routing of the nets without wires. `ECO=1` makes the finish stage read it. On route-8's database the repair gave setup -112.0 ps† and hold +0.4 ps on estimates (eco-4, 8663583); its detailed routing was killed at the memory limit at twelve threads (eco-route-1, eco_1.rst), so the stage has not written `5_3_eco.odb` |
| `make views` | the hand-off views of the final database: Liberty timing models at SS and FF, one corner a session, from `func.sdc` without its driving cell, and the abstract LEF (`flow/views.tcl`; fin-3) |
| `make final-timing` | setup and hold slack of the final database, the slow and the fast corner each in a session of its own, on `build/flow/final.spef` (extracted once by `flow/extract.tcl`), with the three worst paths of each (`flow/final_timing.tcl`); fails after both corners when either misses setup or hold or times no path |
| `make restitch-fault` | the chain relink after the tree with its old walk to `scan_out`, whose check that no logic connection moves must fail |
| `make gate-workload` | the bench's workload run (`GATE_RUNS`) on a gate-level netlist (`GATE_NETLIST`, default `build/flow/final.v`) in Verilator with the cell models of `make scan-cells`; a diagnosis run, not sign-off's gate simulation |
| `make signoff` | the whole flow to GDS, then `signoff run` in both modes and the project's own checks below, each judged on its own (`scripts/signoff.sh`) |
| `make clock-report` | insertion delay and skew by clock and kind of sink (registers, clock gates, SRAMs) on a database after the tree (`CLOCK_REPORT_ODB`; on `final.spef` for the final database) |
| `make clock-report-fault` | the same report with one register taken off its clock, which must fail |
| `make design-report` | utilization, SLVT share (at most 25%) and every scan chain walked from `scan_in` to `scan_out` (at most 600 flops) on a database (`DESIGN_REPORT_ODB`) |
| `make design-report-fault` | the same report with one chain cut and with no SLVT allowed, each of which must fail |
| `make density-map` | cell share, signal pins and wire demand (RUDY) over 10 um bins of a placed database (`DENSITY_ODB`, the placed one by default), the rate tables' bank (`DENSITY_FOCUS`) against the rest, with the five bins of most wire; fails on a database without placed cells or focus bins |
| `make scan-enable-slew` | slew at every flop's and clock gate's scan enable pin at SS against the SDC's limit, on the tree stage's database (`SE_SLEW_ODB`; on `final.spef` for the final database); prints the worst, fails if any is over, and counts the other pins over it. It fails on the tree stage of the 16 um scan enable tree (24,623 pins over) and passes on cts-10's 5 um tree (route_5.rst) |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, the layer of every signal pin, wire and via (M2 to M7) and the flow's `set_routing_layers`, and the scan plan; `make check-floorplan-fault` must see it fail on a turned macro and on a wire on M8 |
| `make signoff-function` | `signoff run` on lock, design, bench, mutants and coverage |
| `make return-path` | the return loop's worst slack on an existing database (the placed one by default; `RETURN_PATH_ODB` names another, on `final.spef` when routed); fails on a negative slack |
| `make scan-shift` | shifts a pseudo-random sequence through every scan chain of the netlist (`SCAN_NETLIST`, default `build/flow/final.v`) in four-state Icarus and checks each `scan_out` against the chain list (`SCAN_CHAIN_LIST`, default `build/flow/scan_chains.txt`) |
| `make scan-shift-fault` | the same run on a copy with one chain cut (`SCAN_FAULT_CHAIN`), which must fail on that chain alone |
| `make scan-netlist` | writes the netlist of another database (`SCAN_ODB`, the placed one by default) to `build/scan/netlist.v`, for a shift run before the routed netlist exists |
