Bench on the merged RTL (bench-2)
=================================

The ten testbench runs were built with Verilator from the RTL of commit e9fb2c4 and run with ``tb/run_bench.sh`` on a loaded machine. That RTL has the edge tags, the bank holds with refused writes, the staged register access, the two-stage register read, the registered decision lookup of the final-pass scan, the shift-and-add inverse transform at its own latencies and the digit-serial forward multipliers. The vectors were generated again from the merged ``tests/cases/gen_cases.py``. Every decision word was compared with the reference model at its exact slot cycle.

=============  ======  =======
run            result  time
=============  ======  =======
smoke          PASS    8.1 s
workload       PASS    47.3 s
ahb            PASS    1.8 s
core_reset     PASS    50.0 s
fabric_reset   PASS    19.9 s
stream_errors  PASS    79.4 s
edges          PASS    117.1 s
lossless       PASS    15.7 s
banks          PASS    47.7 s
extremes       PASS    43.7 s
=============  ======  =======

The workload printed ``FIGURE superblock_cycles 49152``. The runs took 431 s together against 192 s in bench-1, because the new scenarios add slots to ``edges``, ``core_reset``, ``stream_errors``, ``banks`` and ``extremes``. The limit of 40 s is missed by more than before.

The new scenarios and what each showed before its fix:

=====  ======================================================  =====================================================================
case   scenario                                                before the fix
=====  ======================================================  =====================================================================
R16    ``edges``: superblock (1, 1) loses a beat, then         (1, 2) decided from the right column of (1, 0) with no flag, cost
       (1, 2), (2, 0), (2, 1), (2, 2); ``core_reset``: a       1,984,440 against 1,942,048 in the model with tags
       reset after (0, 1) and (1, 0), then (1, 1)
R17    ``stream_errors``: the last beat of a superblock one    passed on the design as it stood; fails when ``extra`` no longer
       cycle after the next ``src_slot``                       stops processing
R18    ``banks``: a write to the bank of the last superblock   the write took effect, the superblock was lost under
       of a frame during its evaluation, busy bits, a          ``bank_written``, no busy bits
       header on a half-loaded bank, a load of the free bank
R19    ``fabric_reset``: 48 writes cut by resets of 1 and 3    the held address changed inside the core's capture window, a write
       ``hclk`` cycles at four phases, each followed by an     got OKAY without reaching the core, a read returned stale data
       access within three cycles of the release
R20    ``extremes``: white 16x16 and 32x32 after black, and    the model tests fail with the limit taken out; the 16x16 DC limit
       stripes after their complement, at qindex 251 and 255   taken out of a scratch copy of the RTL gives 20 mismatches
=====  ======================================================  =====================================================================

The model's 103 tests pass (87 s), and ``make xcheck`` passes on the same RTL. The extremes run also kills five of the six mutants that survived mutants-1 (6, 16, 20, 105 and 109), each checked by applying the mutation by hand to a scratch copy. Mutant 101 cannot change any output: ``merged_cost`` is read one to three cycles after the MERGE state, and none of its inputs can change in between. That argument is not a proof by a tool.
