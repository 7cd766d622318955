Bench on the third timing round (bench-4)
=========================================

The ten runs of ``tb/run_bench.sh`` (Verilator, assertions on) on the merged RTL of units-3, d73f6cb, on a machine shared with placement runs. Every decision word of every burst equalled the model at its cycle, and no assertion fired. The unit benches of all seven units passed on the same tree (``tests/unit/run_benches.sh``: ahb_slave 19 s, sb_seq 40 s, rate_cost 62 s, quant 42 s, intra_pred 36 s, fwd_txfm 63 s, inv_txfm 225 s).

==============  ======  ========
run             result  time (s)
==============  ======  ========
smoke           PASS    19.4
workload        PASS    137.4
ahb             PASS    5.6
core_reset      PASS    107.6
fabric_reset    PASS    41.2
stream_errors   PASS    164.2
edges           PASS    281.1
lossless        PASS    32.7
banks           PASS    103.6
extremes        PASS    107.4
total                   1,000.4
==============  ======  ========

The workload printed ``FIGURE superblock_cycles 49152``. The runs took 1,000 s against 739 s on f0baf03 (mutants-3); the carry-save functions of the transforms and the wider copies make the model of the design larger, and the machine was busy, and the two were not separated. The stage latencies did not change, so L4 to L32 stay 28, 80, 248 and 838 cycles, and the predictor's assertion on L4 held in every run.

b37294e changes only the scan chain count after this run; CI ran the bench on it as part of the function step.
