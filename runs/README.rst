Runs
====

Each row is one run that decided something. The record of each is in the file named in the last column. Figures in the README name the run and the commit that gave them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - bench-1
     - ba40d5f
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_integration.rst
   * - flow-1
     - work tree near 066d305 (first predictor, inverse under rework)
     - detailed placement
     - -1,217
     - -6,369,530
     - not run
     - not run
     - not run
     - 58,648 um2 cells, 441,575 cells
     - flow_place_1.rst
   * - units-1
     - 92a792c, d7418c0, 79aa4c7, 066d305
     - unit synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - unit_synthesis.rst
   * - xcheck-2
     - 27ab930
     - four-state RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - xcheck.rst
   * - mutants-1
     - 0856cfc
     - mutation check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_1.rst
   * - flow-2
     - a78bcc6
     - global placement (CI)
     - not timed
     - not timed
     - not run
     - 82 (GPL-0041 estimate)
     - not run
     - 69,600 um2 cells, 536,620 cells
     - flow_ci_2.rst
   * - place-3
     - a78bcc6 (netlist of flow-2)
     - detailed placement, two repair variants
     - -1,352 after repair_timing; -1,404 with the synthesis buffers taken out
     - -5,567,459; -9,047,804
     - not run
     - not run
     - not run
     - 536,620 cells synthesized
     - flow_place_3.rst
   * - bench-2
     - e9fb2c4
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_2.rst
   * - flow-3
     - 290b09b (placement from the CI dry run)
     - detailed placement
     - -1,184
     - -4,253,522
     - not run
     - 40.8 (GPL-0041 estimate)
     - not run
     - 48,200 um2 cells, 353,879 cells
     - flow_ci_3.rst
   * - mutants-2
     - 29646ac
     - mutation check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_2.rst
   * - units-2
     - branches merged at f0baf03
     - unit placement
     - see record
     - see record
     - n/a
     - n/a
     - n/a
     - see record
     - unit_place_2.rst
   * - units-3 (forward)
     - 8aa18f3
     - unit placement of the forward transform
     - -163.4
     - -22,820
     - n/a
     - n/a
     - n/a
     - 17,625 um2 cells, 129,489 cells
     - unit_place_fwd_3.rst
   * - scan-1
     - 015536f
     - scan shift simulation of the placed netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan_1.rst
   * - cts-1
     - 1c71676 (trial netlist)
     - clock trees, stopped in hold repair
     - -1,173 (propagated)
     - -5,332,099
     - -125 (54,494 endpoints)
     - n/a
     - n/a
     - n/a
     - cts_1.rst
   * - integ-2
     - c0c06c7
     - detailed placement
     - -221
     - -137,397
     - not run
     - not recorded
     - not run
     - see record
     - flow_place_4.rst
   * - integ-3
     - 29e09d3
     - detailed placement, then a tree without hold repair
     - -266
     - -182,424
     - not run
     - not recorded
     - not run
     - see record
     - flow_place_4.rst, cts_1.rst
   * - mutants-3, coverage-1
     - 29e09d3
     - mutation and coverage checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_3.rst
   * - flow-4
     - f0baf03
     - detailed placement
     - -263
     - -111,931
     - not run
     - 77.0 (GPL-0041 estimate)
     - not run
     - 49,400 um2 cells, 345,170 cells
     - flow_place_4.rst
   * - ci-4
     - 079d17d
     - .ci/run on a clean clone: model, function (lock, design, bench, mutants, coverage), xcheck, flow to global placement, floorplan fault, --early
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_3.rst (steps: 46 s, 3,094 s beside the flow, 838 s, 1,762 s, 30 s, 464 s; 52 minutes in all)
   * - units-3 (inverse)
     - 986f6e0
     - unit placement of inv_txfm (tests/unit/place_unit.sh)
     - -160.7
     - -20,314
     - not run
     - not run
     - not run
     - 101,329 cells (unit)
     - inv_place_3.rst
   * - units-3
     - 60ec14f, 29d8c21, f257b98, 5de2c46
     - unit placement of the predictor, rate and cost, quantizer and sequencer
     - -35.4 (predictor), +74.2 (rate and cost), +96.8 (quant), +125.8 (sequencer)
     - -756 (predictor), 0 (others)
     - n/a
     - n/a
     - n/a
     - see record
     - unit_place_3.rst
   * - integ-5
     - d73f6cb
     - detailed placement
     - -149.2
     - -6,610
     - not run
     - not run
     - not run
     - 53,932 um2 cells, 377,409 cells
     - flow_place_5.rst
   * - integ-5b
     - b37294e
     - detailed placement (K = 128)
     - -113.2
     - -6,373
     - not run
     - not run
     - not run
     - 53,932 um2 cells, 377,409 cells
     - flow_place_5.rst
   * - bench-4
     - d73f6cb
     - RTL simulation, ten runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_4.rst (1,000 s)
   * - cts-2
     - flow-4's placed database (f0baf03), flow at 2529a62
     - clock trees, scan enable tree, chains reordered by clock arrival; global routing stopped
     - -298.2 (propagated, estimated wires, after hold repair)
     - -477,907
     - -45.3 (from -101.1, 17,793 hold buffers)
     - not reached
     - not run
     - n/a
     - cts_2.rst
   * - cts-3
     - b37294e (integ-5b's placed database), flow at 2529a62
     - clock trees, chain reorder, setup and hold repair; global routing started
     - -273.5 (propagated, estimated wires)
     - -188,649
     - -136.0 (14,662 hold buffers)
     - not reached
     - not run
     - +1.4% hold buffers
     - cts_2.rst
   * - ci-8
     - bb4ad76
     - clean clone through global placement, --early, function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_8.rst (67 minutes)
   * - lane-1 to lane-4
     - 2c638b4, 2447287, 38542a8, 206569f
     - detailed placement, whole lane
     - -139.8, -382.4, -71.9, -151.7
     - -2,990, -108,800, -1,620, -2,300
     - not run
     - not run
     - not run
     - 455,462 to 454,473 placed cells
     - lane_6.rst
   * - integ-6
     - 1db677d (in ci-9's clone)
     - detailed placement, whole lane
     - -68.5
     - -2,390
     - not run
     - not run
     - not run
     - 467,884 placed instances
     - lane_6.rst
   * - mutants-4
     - b9ed8e7, ad0a101
     - RTL simulation of the mutated netlist and of the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_4.rst
   * - grt-1, grt-2, grt-3
     - b37294e (cts-3's database), flow at e8fa9a1 and d1e417f
     - global routing (grt-2 stopped in its incremental route after repair)
     - -212.9 (grt-3, global routes, no repair after routing)
     - -270,252
     - -137.7
     - 2,231 (flat 0.25, three passes); 63 (by layer)
     - not run
     - n/a
     - route_1.rst
   * - cts-4
     - b37294e (integ-5b's placement), flow at 1db677d
     - clock trees with split gates; repair stopped
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 190 gate copies
     - cts_4.rst
   * - ci-9
     - 1db677d
     - clean clone through global placement, --early, function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 380,572 cells synthesized
     - ci_9.rst (68 minutes)
   * - route-1
     - b37294e (grt-3's database), flow at d1e417f with the option fix of detail_route.tcl
     - detailed routing, stopped at 30% of the first pass
     - not reached
     - not reached
     - not reached
     - 63 (global)
     - 50,882 at 30% of the first pass
     - n/a
     - route_1.rst
   * - checks-1
     - b37294e (grt-3's database), 1db677d (integ-6)
     - structure, crossings, --early, clock report, return loop
     - return loop -118.9 (grt-3), -2.7 (integ-6)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - checks_1.rst
   * - integ-6b
     - 1db677d (d9856be), eight threads
     - detailed placement
     - -68.5
     - -2,391
     - not run
     - not run
     - not run
     - 54,100 um2 cells, 380,572 cells
     - lane_5.rst
   * - lane-5
     - cb1e089
     - detailed placement
     - -30.5
     - -1,379
     - not run
     - not run
     - not run
     - 54,100 um2 cells, 380,437 cells
     - lane_5.rst
   * - mutants-5
     - f769a87
     - RTL simulation, ten runs with a probe and planted faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants_5.rst
   * - fn7
     - cb1e089 (f769a87 merged while it built)
     - lock, design, bench and coverage checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_5.rst (bench 1,897 s; 99.8% lines, 99.5% branches)
   * - early-7
     - cb1e089 (lane-5's global placement)
     - --early: lock, placement, exceptions, constrained, sdc pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_5.rst
   * - cts-5
     - cb1e089 (lane-5's placement), flow at 5d10390
     - clock trees with split gates, chain relink, setup and hold repair
     - -241.6 (propagated clocks, estimated wires)
     - -93,226
     - -64.5 (14,869 hold buffers)
     - n/a
     - n/a
     - +1.4% for hold buffers
     - route_2.rst
   * - grt-4
     - cb1e089 (cts-5's database)
     - global routing, no repair after it
     - -176.5 (global routes)
     - -185,065
     - -85.6
     - 57
     - n/a
     - n/a
     - route_2.rst
   * - route-2
     - cb1e089 (grt-4's database), flow at e25bb98
     - detailed routing: first pass done, second pass stopped at 10% to land
     - not reached
     - not reached
     - not reached
     - 57 (global)
     - 207,888 after the first pass
     - n/a
     - route_2.rst
   * - checks-2
     - cb1e089 (grt-4's database), signoff configuration at the last commit
     - structure, crossings, scan shift on the netlist before detailed routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - route_2.rst
   * - route-3
     - cb1e089 (grt-4's database), flow at 6055b6e, fill list of 4cb1cda
     - detailed routing (two passes), fill, final database, DEF, netlist, GDS
     - see final-1
     - see final-1
     - see final-1
     - 57 (global)
     - 63,228 router violations after the second pass (207,888 after the first)
     - 486,969 cells besides fill, 56.5% of the free core
     - route_3.rst
   * - final-1
     - cb1e089 (route-3's database)
     - the project's reports on the routed block: final timing, return loop, scan shift, design report
     - +25.4 (extracted, both corners in one session, the flow's SDC); return loop +148.6
     - 0
     - -94.9 (scan_in into a chain's first flop, scan_en free in the flow's SDC)
     - n/a
     - 63,228 (route-3)
     - SLVT 0.93%
     - route_3.rst
   * - so-1
     - cb1e089 (route-3's files), signoff configuration of 6055b6e
     - sign-off subsets on the routed block, each with its own output folder; timing, routing and decks unfinished
     - -215.8 (func SS, from the unfinished STA run's files)
     - -231,010
     - -100.7 (SS), -70.3 at 662 endpoints (FF)
     - n/a
     - deck run killed twice at the memory limit
     - n/a
     - route_3.rst
   * - rand-1
     - cb1e089
     - RTL bench without assertions, workload from random starts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - route_3.rst
   * - so-2
     - cb1e089 (route-3's GDS), signoff configuration of 7c51b04
     - sign-off's drc and lvs on the routed block
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,553 deck violations in 18 rules on 271 of 1,352 windows; 2,259 LVS shorts
     - n/a
     - final_2.rst
   * - stacmp
     - cb1e089 (route-3's database)
     - three STA sessions at SS comparing sign-off's SPEF with the flow's extraction, with and without reading it back
     - -215.77 (SPEF read); +25.39 (extraction left in the session)
     - -231,010
     - n/a
     - n/a
     - n/a
     - n/a
     - final_2.rst
   * - fin-2
     - cb1e089 (route-3's database), flow at 99270ed
     - the project's reports on final.spef: final timing one corner a session, return loop, clock report
     - -215.77 (SS), +197.27 (FF); return loop -135.3
     - -231,013
     - -89.85 (SS), -75.39 (FF)
     - n/a
     - n/a
     - n/a
     - final_2.rst
   * - gsim-1
     - cb1e089 (the netlist of every stage of route-3's build); relink fix of 99270ed and 9e59d1a
     - the workload on gate-level netlists in Verilator, stage by stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final_2.rst
   * - gsim-2
     - cb1e089 (cts-5's tree with the relink of 9e59d1a)
     - the ten bench runs on the gate-level netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final_2.rst
   * - cts-6
     - cb1e089 (lane-5's placement), flow at 9e59d1a with -balance_levels
     - tree, mended relink, repair, global routing
     - -370.3 after the tree's repair (estimated wires); -163.6 on the global routes
     - -128,587; -165,807
     - -82.1; -88.0
     - 73 (global)
     - n/a
     - n/a
     - final_2.rst
   * - cts-7
     - cb1e089 (lane-5's placement), CTS_ARGS=-no_insertion_delay
     - tree stage only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final_2.rst
   * - pl-8
     - cb1e089 (lane-5's floorplan)
     - two global placements that try to spread the rate tables' bank
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final_2.rst
   * - bench-5
     - fa9a787 with the bench's data-phase check and the read after a core reset off the clock edge
     - RTL simulation: core_reset from zero, all-ones and random starts, the ten cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_5.rst
   * - fn-10
     - b348f6c (cb1e089's RTL, bench-5's bench)
     - signoff lock, design, bench, mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank_1.rst
   * - pl-9a
     - cb1e089, flow of b348f6c
     - global placement and placement, with the wire map
     - -30.5 (placement, ideal clocks)
     - -1,379
     - not run
     - not run
     - not run
     - 467,583 instances
     - bank_1.rst
   * - pl-9b
     - cb1e089, PLACE_PARTIAL_BLOCKAGE over the bank, PLACE_DENSITY 0.67
     - global placement and placement, with the wire map
     - -58.2 (placement, ideal clocks)
     - -914
     - not run
     - not run
     - not run
     - 467,589 instances
     - bank_1.rst
   * - rd-1
     - 98c3d04 (register read by copy group)
     - synthesis to placement, with the wire map
     - -122.7 (placement, ideal clocks)
     - -913
     - not run
     - not run
     - not run
     - 381,370 cells synthesized, 54,200 um2; 468,596 instances placed
     - bank_1.rst
   * - fn-11
     - 9cb7def (98c3d04's RTL)
     - signoff lock, design, bench, mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank_1.rst
   * - cts-8
     - 98c3d04 (rd-1's placement), LVT tree
     - tree, relink and repair
     - -128.0 (propagated clocks, estimated wires)
     - -83,047
     - -141.6 after 14,966 hold buffers
     - not run
     - not run
     - 468,596 instances placed
     - bank_2.rst
   * - rd-2
     - c76b93e (element copies of beat, size and type; run in a work tree at the same content)
     - synthesis to placement
     - -78.4 (placement, ideal clocks)
     - -444
     - not run
     - not run
     - not run
     - 382,425 cells synthesized; 469,570 instances placed
     - bank_2.rst
   * - rd-3
     - 55879e5 (copies hold the mode; run in a work tree with its RTL)
     - synthesis to placement, with the wire map
     - -34.5 (placement, ideal clocks)
     - -274
     - not run
     - not run
     - not run
     - 382,321 cells synthesized, 54,300 um2; 469,360 instances placed
     - bank_2.rst
   * - fn-12
     - 55879e5's RTL (work tree)
     - signoff lock, design, bench, mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank_2.rst
   * - cts-9a
     - 55879e5's content, rd-3's placement, LVT tree
     - tree, relink and repair
     - -106.0 (propagated clocks, estimated wires)
     - -33,185
     - -88.6 after 15,987 hold buffers
     - not run
     - not run
     - registers 490.5 to 703.7 ps
     - bank_2.rst
   * - cts-9b
     - 55879e5's content, rd-3's placement, SLVT tree (CTS_VT=SL)
     - tree, relink and repair
     - -86.9 (propagated clocks, estimated wires)
     - -28,959
     - -61.0 after 18,120 hold buffers
     - not run
     - not run
     - registers 435.5 to 617.8 ps
     - bank_2.rst
   * - grt-5
     - 55879e5's content, cts-9b's database
     - global routing
     - -116.7 (global routes)
     - -76,458
     - -61.5
     - 2 edges
     - not run
     - 4.35 m of wire
     - bank_2.rst
   * - gsim-3
     - cts-9b's netlist, bench of bench-5
     - gate-level bench, ten cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all ten pass
     - bank_2.rst
   * - route-4
     - 55879e5's content, grt-5's database
     - detailed routing, two passes
     - n/a
     - n/a
     - n/a
     - 2 edges (grt-5)
     - 36,018 router violations
     - 3.53 m of wire
     - bank_2.rst
   * - fin-3
     - 55879e5's content, route-4's database
     - finish, GDS, final timing, return loop, clock and design reports, views, scan shift, workload
     - -157.5 (SS, final.spef); return loop +32.6
     - -91,986
     - -51.0 at FF
     - 2 edges
     - 36,018 router violations
     - 491,838 cells, 56.8% utilization
     - bank_2.rst
   * - so-3
     - 55879e5's content, fin-3's files
     - signoff size, structure, crossings, power, ir; timing and decks not ended
     - -157.5 (func SS, sign-off STA files)
     - -92,000
     - -45.8 at FF
     - n/a
     - not ended
     - IR 0.82%, 200.0 mW
     - bank_2.rst
   * - route-5
     - 55879e5's content, route-4's database (c6e1acf's flow)
     - detailed routing passes 0 to 6 resumed on the routed database
     - n/a
     - n/a
     - n/a
     - 2 edges (grt-5)
     - 1,685 router violations (432 shorts), 1,681 in the north channel
     - 3.53 m of wire
     - route_5.rst
   * - fin-4
     - 55879e5's content, route-5's database
     - finish, GDS, extraction, final timing, return loop, clock and design reports
     - -160.45 (SS, final.spef); return loop +32.8
     - -93,091
     - -50.7 at FF
     - 2 edges
     - 1,685 router violations
     - 491,838 cells, 56.8% utilization
     - route_5.rst
   * - so-4
     - 55879e5's content, fin-4's files
     - signoff drc, lvs, placement, macros, grid, routing, antenna, corners, parasitics, slack, electrical, clocks, sdc, constrained, exceptions
     - -160.4 (func SS, sign-off STA)
     - -93,090
     - -46.3 at FF
     - n/a
     - deck 0 in 271 windows (drc passes); 80 LVS shorts; routing check 1,649
     - 35,717 pins over the slew limit
     - route_5.rst
   * - pin-1
     - 55879e5's content, the floorplan with PIN_SPREAD_TRACKS=10 (f79d9e1's option)
     - floorplan, placement, tree, global routing (killed after routing)
     - -87.6 placed; -376.5 after the tree
     - -4,423 placed
     - -70.0 after the tree
     - 0 edges
     - n/a
     - n/a
     - route_5.rst
   * - cts-10
     - 55879e5's content, rd-3's placement, SCAN_EN_BINS 5 20 80 320
     - tree stage; scan enable slew check
     - -86.9 after the tree
     - -26,533
     - -61.0
     - n/a
     - n/a
     - 0 scan enable pins over the slew limit (estimated wires)
     - route_5.rst
   * - early-8
     - 55879e5's content, rd-3's global placement, the func scan port entries
     - signoff --early
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - sdc 21 of 21
     - route_5.rst
   * - rd-4
     - 55879e5's content, aae8dd3's flow (pins placed again after placement, channel closed, port buffers); earlier machine
     - floorplan to placement (synthesis and scan from bank_2.rst's build); signoff --early
     - -16.0 (placement, ideal clocks)
     - -341
     - n/a
     - n/a
     - n/a
     - 468,946 instances; sdc 21 of 21 (--early)
     - route_6.rst
   * - cts-11
     - rd-4's placement; earlier machine
     - tree stage
     - -95.3 after the tree
     - -27,400
     - -47.5 after 16,701 hold buffers
     - n/a
     - n/a
     - n/a
     - route_6.rst
   * - grt-6
     - cts-11's database; earlier machine
     - global routing
     - -135.0 (global routes)
     - -70,200
     - -54.6
     - 0 edges
     - n/a
     - 4.26 m of wire
     - route_6.rst
   * - eco-1
     - route-5's database, aae8dd3's flow/eco.tcl (probe copy); earlier machine
     - extraction, setup repair inside an incremental global route
     - -160.45 before repair
     - -93,100
     - -56.68
     - n/a
     - stopped with RSZ-0074
     - n/a
     - route_6.rst
   * - route-6
     - grt-6's database; earlier machine
     - detailed routing passes 0 to 2 (the machine was replaced in pass 3)
     - n/a
     - n/a
     - n/a
     - 0 edges
     - 25,030 after pass 2; no database left
     - n/a
     - route_6.rst
   * - rd-4 again
     - 55879e5's content, d6b5490's flow
     - synthesis to placement, from an empty build folder
     - -16.0 (placement, ideal clocks)
     - -341
     - n/a
     - n/a
     - n/a
     - 382,321 cells synthesized; 468,946 instances
     - route_6.rst
   * - cts-12
     - rd-4 again's placement, d6b5490's chain turn
     - tree stage; chain end probe, scan enable slew, clock report
     - -95.3 after the tree
     - -26,546
     - -38.9 after 16,663 hold buffers
     - n/a
     - n/a
     - chain ends at most 28.5 ps from the mean (estimated)
     - route_6.rst
   * - grt-7
     - cts-12's database
     - global routing
     - -133.3 (global routes)
     - -70,047
     - -44.7
     - 0 edges
     - n/a
     - 4.26 m of wire
     - route_6.rst
   * - route-7
     - grt-7's database
     - detailed routing, passes 0 to 10
     - n/a
     - n/a
     - n/a
     - 0 edges
     - 0 router violations
     - 3.43 m of wire
     - route_6.rst
   * - fin-5
     - route-7's database
     - finish, GDS, extraction, final timing, return loop, clock, design and scan enable reports, scan shift, views
     - -141.2 (SS, final.spef); return loop +40.5
     - -63,570
     - -36.4 at FF
     - 0 edges
     - 0 router violations
     - 494,191 cells, 57.4% utilization
     - route_6.rst
   * - so-5
     - fin-5's files
     - signoff drc, lvs, placement, macros, grid, routing, antenna, corners, parasitics, slack, electrical (clocks not reported when stopped)
     - -141.2 (func SS, sign-off STA)
     - -63,570
     - -37.4 at FF
     - n/a
     - deck 0 (drc passes); LVS 0 shorts, 0 opens; routing check passes its items
     - 1,614 pins over the slew limit at SS
     - route_6.rst
   * - bench-6
     - f294ee8 and 0ce483c's RTL, f91d91f's bench
     - RTL simulation, twelve runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - early_slot and abandoned fail on f294ee8's RTL at every cut but 42,063 and the coverage cuts; all twelve pass on 0ce483c's (2,071 s)
     - abandon_1.rst
   * - ci-10
     - clean clone of 5273623
     - .ci/run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 passed, 0 failed; bench 16 of 16 (2,079 s of runs); mutant survivors 5, 25, 97, 100, 103
     - abandon_1.rst
   * - rd-5
     - 0ce483c's RTL, 5273623's flow
     - synthesis to placement, from an empty build folder; floorplan check and its faults
     - -11.3 (placement, ideal clocks)
     - -182
     - n/a
     - n/a
     - n/a
     - 380,045 cells synthesized; 466,685 instances
     - abandon_1.rst
   * - cts-13
     - rd-5's placement, scan enable root buffer
     - tree stage
     - -163.5 after the tree (-52.5 before the hold repair)
     - -33,211
     - -33.7 after 15,545 hold buffers
     - n/a
     - n/a
     - n/a
     - abandon_1.rst
   * - grt-8
     - cts-13's database
     - global routing
     - -198.8
     - -69,893
     - -32.5
     - 0 edges
     - n/a
     - 4.24 m of wire
     - abandon_1.rst
   * - route-8
     - grt-8's database
     - detailed routing
     - n/a
     - n/a
     - n/a
     - 0 edges (grt-8)
     - 0 router violations after pass 9
     - 3.41 m of wire, 5.46 million vias
     - abandon_1.rst
   * - fin-6 and so-6
     - route-8's database
     - finish, extraction, return loop, final timing at SS; sign-off lvs (drc, timing not reported; layout subset killed at the memory limit)
     - -196.0 (SS, final.spef)
     - -69,474
     - -37.9 at SS
     - n/a
     - lvs PASS, 7 of 7
     - return loop +43.1
     - abandon_1.rst
   * - so-7
     - route-8's files (5273623's flow on 0ce483c's RTL)
     - signoff drc; corners, parasitics, slack, electrical (clocks killed at the memory limit); placement, grid, macros
     - -196.0 (func SS, sign-off STA)
     - -69,470
     - -32.0 at FF
     - n/a
     - drc PASS (271 windows, 0 judged violations)
     - 1,322 pins over the slew limit at SS
     - eco_1.rst
   * - so-8
     - route-8's files (5273623's flow on 0ce483c's RTL)
     - signoff routing; clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - routing PASS (0 opens, 0 shorts, 0 violations)
     - clocks 16 of 17 items (port skew 41.6 ps at SS), the 17th the stale pending row
     - eco_1.rst
   * - cts-14 and grt-9
     - rd-5's placement (0ce483c's RTL), e12d769's flow
     - tree stage (scan enable repeaters, slew margin, hold within setup slack first), relink, global routing
     - -94.5 (global routes)
     - -54,741
     - +1.4
     - 0 edges
     - n/a
     - 19,179 hold buffers (15,545 in cts-13)
     - tree_9.rst
   * - eco-2 and eco-3
     - route-8's database, flow/eco.tcl before 8663583
     - ECO repair: hold buffers removed, hold repair; setup repair stopped with RSZ-0074
     - -112.0 before setup repair
     - -43,640
     - -10.16
     - n/a
     - n/a
     - n/a
     - eco_1.rst
   * - eco-4
     - route-8's database, 8663583's flow/eco.tcl
     - ECO repair to 5_3_eco_repair.odb (not routed)
     - -112.0 (extraction and placement estimates)
     - -43,640
     - +0.38
     - n/a
     - n/a
     - 1,321 hold buffers removed, 3,603 added
     - eco_1.rst
   * - eco-route-1
     - eco-4's database
     - ECO global routing; detailed routing killed at the memory limit in its first pass (twelve threads)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 at 10% of the first pass
     - 44.7 GB at 10%
     - eco_1.rst
