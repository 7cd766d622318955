Slot starts that clear the pipelines, and the block laid out again
==================================================================

Two faults of the RTL were found with an early ``src_slot``. A slot that started during the decision burst cut the burst, although the specification sends the whole burst from slot cycle 41,999 on. And the blocks of an abandoned superblock still in flight reached the next superblock: its costs paired SSEs and rates of different blocks, its predictor port refused a due window load, and assertions fired in the quantizer and the predictor. This record gives the two new bench runs that show them, the mend (0ce483c), and the layout of the mended RTL from synthesis (commit 5273623's flow, this machine, one build folder).

bench-6: the two faults, before and after
-----------------------------------------

``early_slot`` processes a 64x64 superblock A and cuts its slot at slot cycle 41,999, 42,000, 42,001, 42,032, 42,061 and 42,063, with superblock B arriving in the new slot (in three more plans B arrives before the cut, so B's processing starts while A's burst goes out). ``abandoned`` cuts A's slot at 14 points from slot cycle 64 to 41,998 with B at (3, 5) of random content, and a 64x19 gradient A in its final pass at 42,100. The emulator of ``tests/cases/gen_cases.py`` now expects the whole burst from 41,999 on and none before.

On f294ee8's RTL, one cut at a time (copies of the cases cut down to one plan each):

.. list-table::
   :header-rows: 1

   * - cut
     - on f294ee8's RTL
   * - early_slot 41,999, 42,000, 42,001, 42,032, 42,061
     - burst words from the cut on missing (4 words sent at 42,001, 35 at 42,032, only word 64 missing at 42,061)
   * - early_slot 42,063
     - passes (the burst ends before the context load)
   * - abandoned 64, 500
     - ``cost_block`` fill check at slot cycle 445 and 409 of B's slot; 49 of B's 65 words wrong
   * - abandoned 300
     - the quantizer's setup check at cycle 36 of B's slot; B's burst right
   * - abandoned 15,557, 26,693, 29,333
     - ``a_load_granted`` and ``a_return_active`` in ``pred_return``; all 65 words of B wrong
   * - abandoned 21,070
     - ``a_through_above`` at cycle 66 of B's slot
   * - abandoned 42,100 (64x19 gradient)
     - ``a_through_left`` at cycle 66 of B's slot
   * - abandoned 264, 1,000, 10,000, 35,000, 41,500, 41,998
     - pass

Through ``tb/run_bench.sh`` on f294ee8's RTL, ``early_slot`` fails after 18.8 s and ``abandoned`` after 2.8 s (the first assertion, cut 64).

The mend (0ce483c)
------------------

The units recognised a superblock's start by the tag of its first block and relied on the pass schedule to keep blocks apart; in-flight blocks of an abandoned superblock broke both. ``core_reset_tree`` now has a second set of kept reset copies, the pipeline resets. They follow the common reset and also go low for 16 cycles after the sequencer's registered slot strobe, and they reset the sequencer's issue engine, source stream and replay, the predictor's issue, window and return pipeline, both transforms and the quantizer's valid pipeline, from the context load cycle on. The tag-based drops are removed: the inverse transform's first-beat flush (with its engines' flush masks and the dropped-block returns), the predictor's ``ret_old`` count and the ``open`` flags of ``cost_rate`` and ``cost_sse``. ``cost_burst`` no longer clears on the context load: it keeps its turn count while a burst runs and takes the coded area at ``dec_start``.

A single reset cycle is not enough. The inverse engines' planned write selects and leaving flags are unreset registers loaded from the vectors in flight, so they still carry the dropped vectors' events in the cycle after a one-cycle reset; the unit bench of ``inv_txfm`` fails with one cycle (``res_valid == res_data_valid`` at ``inv_txfm.sv``, and 7,905 failing cycles with assertions off) and passes with two to fifteen. The predictor's and sequencer's unit benches pass with one. 16 is a margin, not a derived figure; the next superblock issues from slot cycle 64.

On 0ce483c's RTL (Verilator, assertions on, this machine):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
   * - smoke, workload, ahb, core_reset, fabric_reset, stream_errors, edges, lossless, banks, extremes
     - PASS each (workload ``superblock_cycles 49152``)
     - 1,120 in all
   * - early_slot
     - PASS
     - 305
   * - abandoned
     - PASS
     - 346

``make xcheck``: ``xcheck: 1 passed, 0 failed``. The seven unit benches pass after their update to the pipeline reset (``tests/unit/run_benches.sh``, "unit benches: all passed"); the inverse transform's, the predictor's and the sequencer's benches pull the pipeline reset at their abandoned superblocks, and the rate and cost bench no longer feeds beats after the context load. Synthesis: 380,045 cells, 54,100 um2 (382,321 before), the inverse transform 98,529 (100,410).

ci-10: CI on a clean clone of 5273623
-------------------------------------

``.ci/run`` on a clean clone of 5273623 (beside the layout below): model PASS (37 s), xcheck PASS (967 s), and the function check: design PASS (14 of 14), bench PASS (16 of 16 items, the twelve runs in 2,079 s), coverage PASS, mutants PASS (2 of 2) with survivors 5, 25, 97, 100 and 103. Survivor 25 (``start_pending`` in ``seq_issue`` left unreset) is new: with the pipeline reset a pending start left from power-up or from before a core reset can only launch an evaluation before the first slot, whose abort clears the flag and whose pipeline reset clears the blocks, and no burst goes out before a processed slot. The equivalence and spread attempts on the survivors ended with yosys killed (-9) at the machine's memory limit.

rd-5: synthesis to placement
----------------------------

``make place THREADS=4`` from an empty build folder on 0ce483c's RTL: synthesis 2,317 s (380,045 cells, 54,100 um2; forward transform 132,915, inverse 98,529, rate and cost 69,253, predictor 39,683, sequencer 24,783, quantizer 14,192, AHB slave 617), scan swap 32 s, floorplan 58 s (516.24 x 258.12 um, the frozen outline), global placement 409 s, placement 674 s. 303 input and 224 output port buffers, ``scan_en`` left with 68,327 loads, 5,099 slew buffers on 1,756 nets, 466,685 placed instances. Setup WNS **-11.3 ps**, TNS -181.5 ps at SS with ideal clocks (rd-4: -16.0 ps, -341 ps). By unit: forward transform -11.3 ps (11 endpoints), predictor -6.6 (27), inverse -5.7 (16), quantizer -4.4 (3), top-level ports -1.0 (1), rate and cost +15.5, sequencer +18.9, the pipeline reset copies +186.4. ``make check-floorplan`` passes every item on this floorplan, the signal layer and layer setting items included, and ``make check-floorplan-fault`` sees the turned macro and the wire on M8 fail.

cts-13: the tree stage
----------------------

``make cts THREADS=5`` (tree 1,225 s, relink 60 s, repair 2,839 s). The scan enable tree has 4,190 leaf buffers for 68,517 scan enable pins, then 322, 28 and 2 above them, and now one root buffer at the ``scan_en`` port that drives the two top buffers (``flow/cts.tcl``); so-5 had read 1.06 ns of slew at SS at those top buffers' inputs, hung on the port's own wire. The relink turned all 128 chains with every connection outside the chains unchanged.

The repair: setup -284.8 ps before (2,151 endpoints, the worst at the forward transform's column clock gate enable), **-52.5 ps** after its setup passes (959 endpoints; 441 buffers, 3,060 cells resized); then 15,545 hold buffers for 12,798 endpoints, hold -72.1 ps before and -35.6 ps after (the worst at ``u_seq.data_in[0]``, which the repair leaves with two hold buffers). The stage's closing report: setup **-163.5 ps**, TNS -33.2 ns, hold **-33.7 ps** (cts-12: -95.3 ps, -26.5 ns, -38.9 ps).

A probe on ``4_cts.odb`` (placement estimates, both corners) read the two worst paths:

- Setup at SS: ``u_inv.row_beat[6]`` into ``u_inv.u_ti1.u_macro/wd_in[102]``, 1,094 ps from clock to pin: about 730 ps of decode logic, then nine hold buffers and two repair buffers (about 330 ps) after the last gates ``_569523_`` (OA211) and ``_569524_`` (NOR2), where every path into that pin passes. The hold repair puts its buffers at the drivers of the worst hold path, and for an SRAM data pin (the model's flat 50 ps hold, derated by 1.10) those are the gates that the long select path shares, so the long path pays for the short ones. This is the path of so-4 and so-5 with more buffers on it.
- Hold at FF: ``src_data[0]`` into ``u_seq.data_in[0]``, -32.1 ps: the input delay counts from the mean clock arrival (``at_mean_arrival``, 319.9 ps at FF), the port register is clocked at 367.8 ps, and the path holds the port buffer and two hold buffers (30 ps). Its setup slack is +426 ps at SS, so room for delay is there; why the repair stops adding buffers at this endpoint was not found.

grt-8: global routing
---------------------

``make global-route THREADS=6`` (2,099 s): **no overflowing edge**, 4.24 m of wire, 483,953 nets; on the global routes setup **-198.8 ps**, TNS -69.9 ns, hold -32.5 ps (grt-7: -133.3 ps, -70.0 ns, -44.7 ps). Detailed routing was started on it although its setup is not near closure, because this build is to give the routed and signed-off block of the mended RTL; the setup is left to the repair after routing (``make eco``), which has not run.

route-8: detailed routing
-------------------------

``make detail-route THREADS=12 ROUTE_ITERATIONS=14`` on grt-8's database, alone on the machine but for light probes: **0 violations after pass 9** (8,332 s, peak 43.4 GB of the machine's 47).

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - route-8
     - 170,772
     - 31,209
     - 25,512
     - 1,461
     - 196
     - 59
     - 25
     - 20
     - 20
     - 0
   * - route-7
     - 169,604
     - 31,065
     - 26,007
     - 1,369
     - 190
     - 159
     - 55
     - 26
     - 26
     - 3 (0 after pass 10)

Pass 0 took 46.8 min and pass 1 41.4 min at twelve threads (route-6: 32.7 and 26.5 min at thirteen). Wire: 3.41 m, M2 729 mm, M3 1,280 mm, M4 916 mm, M5 328 mm, M6 145 mm, M7 13 mm, none on M1, M8 or M9; 5.46 million vias.

fin-6 and so-6: after routing
-----------------------------

``make finish gds build/flow/final.spef THREADS=8``: 641,855 filler instances, GDS and extraction, done 10 min after route-8. Then, beside the sign-off subsets:

- ``make return-path RETURN_PATH_ODB=build/flow/final.odb``: **+43.1 ps** over 7,980 chain registers, at ``u_pred.g_chain[6].u_chain.g_corner.g_diagonal[0].pixels[0]`` (fin-5: +40.5 ps); the script's new pass line.
- ``make final-timing``, SS on ``final.spef``: setup **-196.0 ps**, TNS -69.5 ns; hold -37.9 ps, TNS -2.3 ns; the script's new judgement failed both checks at this corner. The FF corner had not reported when the work was committed.
- Sign-off ``--only drc,lvs`` (``build/signoff/decks``): **lvs PASS** (7 of 7 items, 829 s; the SRAMs as black boxes from their LEF pins, the kit having no LVS deck). drc had not reported.
- Sign-off ``--only placement,macros,grid,routing,antenna`` (``build/signoff/layout``) was killed by the kernel ten minutes in, at the machine's memory limit beside the timing subset (``-j 6 --only corners,parasitics,slack,electrical``) and the deck run; the timing subset had not reported.

Not run in this session
-----------------------

The flow's clock report, design report, scan enable slew and scan shift on route-8's block, the FF corner of its final timing, the hand-off views, and sign-off's drc, placement, macros, grid, routing, antenna, corners, parasitics, slack, electrical and clocks checks on it have no result. ``make eco`` has not run.

The layout picture ``runs/layout_route8.png`` is drawn from route-8's ``5_2_route.odb`` by ``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py`` (490,123 cells, 7 macros, no marker).
