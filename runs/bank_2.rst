The rate unit's lookup select, and the present RTL through the tree and routing
==============================================================================

rd-1 (bank_1.rst) took the rate tables' bank out of the wire hotspot at placement but left setup at -122.7 ps on the rate unit's lookup select. This record mends that select, runs the function checks on the result and takes it through the clock trees, global and detailed routing. The build folders of an earlier session were gone, so every stage here ran again from synthesis, on this machine, each build in a folder of its own.

rd-1 again, and its tree (cts-8)
--------------------------------

The stock flow from synthesis to placement on 98c3d04 (four threads; synthesis 667 s, global placement 169 s, placement 369 s, beside the runs below) gave rd-1's figures exactly: 381,370 cells and 54,200 um2, setup WNS -122.7 ps, TNS -913.3 ps at SS with ideal clocks, 468,596 instances, the same worst endpoint ``u_cost.u_rate.g_lookup[1].band_hot[5]``.

Its tree stage (``make cts THREADS=6``, LVT tree; split 4.5 s, tree 764 s, relink 38 s, repair 1,669 s): setup skew 271.1 ps at the tree stage's report; setup -250.4 ps before repair and -127.5 ps after (TNS -63.1 ns at 2,347 endpoints, the same ``band_hot[5]`` endpoint); hold -160.1 ps before, 14,966 hold buffers, and -141.7 ps after, at ``u_seq.data_in[111]``, a source port register against its input budget. The stage's closing report: setup -128.0 ps, TNS -83.0 ns; hold -141.6 ps. This tree was not routed.

rd-2: element copies of the position
------------------------------------

The band decode and the scan lookup of each of the four elements now read their own kept copies of the beat, the size and the transform type (``g_band[e]``, ``g_scan[e]``), in place of the shared ``beat1`` and ``tx_type1`` (c76b93e; the run used a work tree with the same RTL). The rate unit's bench passed (10 superblocks, 34,000 blocks, 1,083 lookups). Synthesis 382,425 cells, 54,257 um2 (1,373 s beside other runs); placement 469,570 instances, setup WNS -78.4 ps, TNS -444.0 ps.

The netlist had one pair of ``tx_type`` registers (``g_band[2].tx_type``) for all eight lookups, and the worst path still started there: ``g_band[2].tx_type[1]`` to ``g_lookup[1].band_hot[5]``, -78.4 ps. The decoded type's registers take a synchronous reset from the size decode (``$_SDFF_PP0_``), and in that step they lost their keep and were merged; the beat and size copies, plain flops, stayed apart.

rd-3: the copies hold the mode
------------------------------

The copies now hold the four mode bits and decode the transform type after the register (55879e5; the runs used a work tree with the same RTL): the netlist has all 32 mode copy flops (``g_band[0..3].mode``, ``g_scan[0..3].mode``). The rate unit's bench passed again. Synthesis 382,321 cells, 54,300 um2 (1,551 s beside other runs), rate and cost 69,327 cells against rd-1's 68,684.

Placement (four threads, 366 s): setup WNS -34.5 ps, TNS -274.2 ps at SS with ideal clocks, 469,360 instances, within the -50 ps target. By unit: rate and cost -34.5 ps at 4 endpoints, inverse transform -14.8 (27), forward transform -6.6 (11), predictor -6.0 (19); sequencer +5.3 and quantizer +9.2 meet. The rate unit's lookup has left the list; the worst path is now the sequencer's copy of the cost load (``u_seq.u_control.u_cost_load.g_copy[0].value``) into ``u_cost.u_decide.g_level[4].hot[1]``, through repair buffers and five BUFx6f wire buffers across the die.

``make density-map`` on rd-3's placement: the bank's bins (47) 18.2 um per um2 of wire at the median and 32.7 at most, the rest 21.0 at the median and 63.4 at most (at (286, 6) um, the south edge). The bank stays at the die's median, as in rd-1.

fn-12: function checks on rd-3's RTL
------------------------------------

``signoff run signoff/intra_lane.toml -j 4 --out build/signoff/function --only lock,design,bench,mutants,coverage`` on a work tree with 55879e5's RTL: lock PASS, design PASS (14 of 14), bench PASS (14 of 14; the ten runs 1,039 s in all), coverage PASS (99.84% of lines, 99.45% of branches), mutants PASS (29 of 30, 17 of 20 in control; survivors 5, 97, 100 and 103, as before). Verdict PARTIAL, five checks run, all passed.

Sign-off's equivalence attempt on the survivors runs Yosys up to the machine's memory limit, where it was killed in every earlier run. Here a watchdog of this session killed its ``read_json proof.json`` Yosys at 12.3 GB, so that it could not take the synthesis runs beside it down with it; the second attempt (``spread.log``) exited with -9 by itself. Neither is a result: the four survivors stay argued, not proved. The same run on rd-2's RTL, whose equivalence Yosys was killed by hand at 21 GB for the same reason, was stopped after its bench (PASS, 14 of 14) and coverage (PASS, the same figures) when rd-3 replaced it.

cts-9: the tree of LVT and of SLVT buffers
------------------------------------------

rd-3's placement went through the tree stage twice side by side, six threads each, in two copies of the build: cts-9a with the tree of LVT buffers as before (``make cts``) and cts-9b with the same buffer sizes in SLVT (``make cts CTS_VT=SL``). The reason for 9b: the registers' clock spread grows with the insertion delay (about 590 ps on cb1e089's tree), and every picosecond of spread is one of setup on one side and of hold on the other, so a faster tree buffer should narrow both. Both split 28 gates into 190 copies and hung the seven SRAMs on register leaves.

::

                                          cts-9a (LVT)              cts-9b (SLVT)
    tree stage, its own report            setup skew 237.9 ps       218.4 ps
    tree 853.6 s / 820.9 s; repair        1,826.0 s                 1,490.1 s
    setup before repair                   -187.0 ps (TNS -108.9 ns) -181.1 ps (TNS -92.4 ns)
    setup after its repair                -103.8 ps (-27.6 ns)      -71.5 ps (-17.3 ns), 1,014 endpoints
    hold before repair                    -106.6 ps, 12,317 ends    -112.2 ps, 9,499 ends
    hold buffers                          15,987                    18,120
    closing report: setup                 -106.0 ps, TNS -33.2 ns   -86.9 ps, TNS -29.0 ns
    closing report: hold                  -88.6 ps                  -61.0 ps
    make clock-report (estimated wires)
      clk registers (67,113)              490.5 to 703.7 ps         435.5 to 617.8 ps
                                          mean 585.8, skew 213.2    mean 522.8, skew 182.3
      clk gates (1,380)                   418.7 to 632.0            378.2 to 551.2
      SRAMs (7)                           573.3 to 671.8            517.8 to 614.3
      hclk registers (94)                 93.0 to 127.7             81.2 to 112.9

The SLVT tree is 63 ps shorter on average and spreads the registers 31 ps less; setup after the stage is 19 ps better and hold 28 ps better. The worst hold endpoints of both are the source port registers (``u_seq.data_in``) against their input budgets, and after the repair in 9b an SRAM's write data (``u_seq.u_above.u_macro/wd_in[109]``). cts-9b went on to global routing. For rd-1's tree (cts-8) the stage's report gave a setup skew of 271.1 ps, setup -128.0 ps and hold -141.6 ps after 14,966 hold buffers.

grt-5: global routing of cts-9b
-------------------------------

``make global-route THREADS=8`` on cts-9b's database (1,285.5 s, most of it pin access; the routing itself 3 minutes 9 s): two overflowing edges after three extra passes, one on M4 and one on M6, both at the north edge near (285, 255) um among the scan ports' wires (``5_1_congestion.rpt``), where grt-4 (cb1e089) left 57 and cts-6's routing 73, all in the rate tables' bank. Usage: M2 50.2%, M3 50.9%, M4 37.7%, M5 16.8%, M6 9.7%, M7 1.2%; 4.35 m of wire over 485,139 nets. On the global routes' parasitics: setup -116.7 ps, TNS -76.5 ns; hold -61.5 ps (grt-4: -176.5 ps, TNS -185.1 ns, hold -85.6 ps). No repair ran at this stage (``ROUTE_REPAIR=0``).

gsim-3: the tree stage's netlist in the bench
---------------------------------------------

cts-9b's netlist (``make scan-netlist SCAN_ODB=build/flow_sl/4_cts.odb``, 4_cts.odb written as Verilog) in ``make gate-workload`` with the cell models of ``make scan-cells``, two-state and without delays, from random starts (seed 1), with the bench of bench-5, all ten cases (two builds of the same netlist): ``core_reset`` PASS (118 s), ``workload`` PASS (158 s), ``smoke`` PASS (21 s), ``ahb`` PASS (5 s), ``fabric_reset`` PASS (42 s), ``stream_errors`` PASS (340 s), ``edges`` PASS (277 s), ``lossless`` PASS (39 s), ``banks`` PASS (138 s), ``extremes`` PASS (179 s). This is the first gate-level netlist after the chain relink that passes the workload, and the first run of ``core_reset`` on gates that passes. It is the project's diagnosis run, two-state and without delays, not sign-off's gate simulation, and the routed netlist has not run it.

route-4: detailed routing of grt-5
----------------------------------

A first start with five passes (``make detail-route THREADS=12 ROUTE_ITERATIONS=4``) ran its first pass in 34.8 minutes (peak 42.8 GB) and ended it with 181,123 violations (route-3's first pass on cb1e089: 207,888 in 91.6 minutes on the slower machine of that session). By type and layer, M2 holds most: end-of-line keep-out 56,796 on M2, 8,737 on M3, 6,176 on M4; shorts 16,381 on M2, 5,659 on M3, 3,069 on M4; metal spacing 10,301 on M3, 4,681 on M2; end-of-line 10,399 on M2; cut spacing 1,966 on V3. 3.54 m of wire and 5.62 million vias after that pass. At that rate the five passes would have ended too late for the reports after routing in this session, so the run was stopped in its second pass (its log is kept as ``detail_route_5pass_stopped.log``) and started again with two passes (``THREADS=13 ROUTE_ITERATIONS=1``).

CI's flow checks on rd-3
------------------------

CI's steps after the function checks, on rd-3's floorplan and global placement (the build of cts-9b, before the tree): ``make check-floorplan`` passes every item, ``make check-floorplan-fault`` sees the turned macro fail its orientation item (``u_fwd.u_tf1.u_macro: R180``), and ``signoff run signoff/intra_lane.toml --out build/signoff/early --early build/flow_sl/3_1_global_place.odb`` gives SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing (274,260 timed endpoints, 20 exceptions). ``make xcheck`` on the same work tree: ``xcheck: 1 passed, 0 failed`` (about 15 minutes).

The second start (``make detail-route THREADS=13 ROUTE_ITERATIONS=1``, reusing global routing's access points) ran in 4,343.7 s: the first pass in 34.2 minutes to the same 181,123 violations (the count does not depend on the thread count), the second in 32.9 minutes, peak 45.1 GB of the machine's 47. It ended with **36,018 violations** (route-3 on cb1e089: 63,228 after the same two passes), 3.53 m of wire and 5.56 million vias::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      4      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    928      0    348      0     29      0     18      0
    EOL                  0   2413      0    723      0    589      0     70      0     14      0      1
    Metal Spacing      215    710      0   4977      0    589      0     63      0     16      0      1
    Recheck             76   1694      0   1254      0    201      0     11      0      1      0      0
    Short                0   1893     65   1352     12    866     10    100      3     56      0      0
    eolKeepOut           0  11145      0   2393      0   2758      0    345      0     72      0      3

4,357 of them are shorts (route-3: 11,192). M2's end-of-line keep-out (11,145) and M3's metal spacing (4,977) are the largest groups. The router was stopped by its pass limit, not by convergence; the passes it would take to end were not run.

fin-3: the finished block and the project's reports
----------------------------------------------------

On route-4's database, in the build of cts-9b (moved to ``build/flow`` so that the configuration's ``[files]`` name it):

- ``make finish``: 648,809 filler and decap instances, ``check_placement`` clean, final.odb, final.def, final.v and final.sdc (137 s). ``make gds``: 706 MB, the SRAM stubs allowed empty, no orphan cell.
- Layout picture (``scripts/layout_picture.tcl`` on 5_2_route.odb and ``scripts/layout_picture.py`` with the router's report, runs/layout_route4.png): 491,277 cells and the router's 29,302 markers. The markers are spread over the die; 1,978 (6.8%) lie in the box of the old bank hotspot (70 to 165 um by 105 to 210 um), where route-3 had 58%, and the densest group is now the channel between the two north SRAMs near the scan ports (4,104 markers, 14%, x 264 to 293 um above y 200 um), where grt-5's two overflowing edges lie.
- ``make final-timing`` (``final.spef`` from ``flow/extract.tcl``, 290 s; one corner a session; the flow's SDC with propagated clocks): SS setup **-157.5 ps**, TNS -92.0 ns; SS hold -45.8 ps, TNS -5.0 ns; FF setup +212.9 ps; FF hold **-51.0 ps**, TNS -7.5 ns. The worst setup path runs from the inverse transform's ``row_beat[6]`` into the write data of its transpose SRAM ``u_inv.u_ti1`` (``wd_in[121]``), launched at 548.1 ps of clock latency and captured at 533.9 ps, through ten hold buffers (about 330 ps) that the tree stage's repair put there for the SRAM pins' 50 ps hold; route-3's worst was the same endpoint group at -215.8 ps. The worst hold endpoints are the source port registers (``u_seq.data_in``, from ``src_data``) against their input budgets.
- ``make return-path RETURN_PATH_ODB=build/flow/final.odb``: **+32.6 ps** over 7,980 chain registers (extracted wires, propagated clocks, SS with OCV), from ``u_inv.res[48]`` (clock at 560.8 ps) to ``u_pred.g_chain[9].u_chain.g_above.g_group[7].pixels[30]`` (462.8 ps). On cb1e089's routed block it was -135.3 ps (fin-2).
- ``make clock-report`` (final.spef, SS): ``clk`` registers 441.7 to 629.0 ps (mean 523.9, skew 187.4), clock gates 377.5 to 561.6, SRAMs 519.0 to 605.5; ``hclk`` registers 91.6 to 120.5 (skew 29.0). cb1e089's routed tree: registers 476.0 to 712.9 ps, skew 236.9.
- ``make design-report``: core 131,583.9 um2, macros 10,437.8 um2, 491,838 cells, cell area 68,786.7 um2; utilization 56.8% of the core outside the macros; SLVT share 3.99% (19,641 cells, at most 25%); 128 chains of 92 to 529 flops.
- ``make scan-shift`` on final.v: 128 chains and 67,203 scan flops, list and netlist agree, every chain shifts (``scan_shift: PASS``; compile 44 s, simulation 301 s).
- ``make gate-workload GATE_RUNS="workload core_reset"`` on final.v: ``workload`` PASS (132 s), ``core_reset`` PASS (119 s), two-state and without delays.

so-3: sign-off subsets on the routed block
------------------------------------------

``signoff run signoff/intra_lane.toml`` on fin-3's files, each subset with its own ``--out``, side by side (the work tree's ``signoff/pending`` was the one of 9936f4a's parent, so the power and IR rows were still there):

- ``--only size,structure,crossings``: size OPEN (listed; 356,150 cells with buffers and ties aside against 150,000), structure PASS (7 of 7; 3 listed constant outputs, 17 listed unread inputs), crossings PASS (7 of 7, 347 s).
- ``--only power,ir`` (the workload on the final netlist in sign-off's gate simulation, 1,771 s of simulation; power 3,198 s, IR 4,199 s in all): every item of both passes but the one that reads ``signoff/pending``, which fails because the rows ``intra_lane:power`` and ``intra_lane:ir`` still stood; they are removed. **Power 200.0 mW** (internal 116.5, switching 53.4, leakage 2.2; clock 51.7, sequential 42.7, combinational 57.8, macros 47.8) over a workload of 344.2 us (68.9 uJ). **Static IR drop 0.82%** (5.77 mV on VDD, fed over its 24 pin shapes on M9) against the 3% limit. Sign-off notes that the activity comes from a run without cell delays (no glitch power) and that the SRAMs' power is what their Liberty and ``power.macro_mw`` state.
- ``-j 3 --only corners,parasitics,slack,clocks,electrical``: not ended at the landing point and stopped there. The sessions that had ended read (``slack`` rows of ``sta.tsv`` below zero): func SS setup **-157.5 ps** at ``u_inv.u_ti1.u_macro/wd_in[121]``, 2,507 endpoints, TNS -92.0 ns (the flow's figure, fin-3, to the tenth of a picosecond); func SS hold -38.1 ps at 132 endpoints (TNS -4.0 ns), the source port registers; func FF setup +199.1 ps, hold **-45.8 ps** at 187 endpoints (TNS -5.7 ns), the worst an SRAM's write data (``u_seq.u_above.u_macro/wd_in[109]``). func TT and shift had not ended. These are figures read from an unfinished run's files, not its verdict.
- ``--only drc,lvs``: not ended at the landing point and stopped there; no deck figure.

The routing, placement, grid and macros checks and the gate simulation, equivalence and RTL comparison checks were not run on this block.
