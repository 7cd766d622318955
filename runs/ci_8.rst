CI dry run on the frozen RTL (ci-8)
===================================

``.ci/run`` ran on a clean clone of bb4ad76 with an empty home folder, on this machine beside other runs. Every step passed::

    ci: model passed in 29 s
    ci: xcheck passed in 924 s
    ci: flow passed in 2454 s
    ci: floorplan_fault passed in 35 s
    ci: early passed in 481 s
    ci: function passed in 3894 s
    ci: 0 listed misses
    6 passed, 0 failed

The whole run took 67 minutes (22:37 to 23:44), the function step beside the flow. Its checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  bench        14 of 14 items passed, 743 s
    PASS  coverage     3 of 3 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 2227 s

Coverage was 99.8% of lines and 99.4% of branches, and the mutation check 28 of 30 (93.3%) and 16 of 20 in control (80.0%). The survivors are 5, 14, 97, 99, 100 and 103. 97 (the row-2 clock-gate enable of the 4-point inverse stuck at 1) and 103 (``state == MERGE`` stuck at 1 in ``cost_decide``) are the mutants argued equivalent in mutants-3 under other numbers. 5, 14, 99 and 100 came with the third timing round and have no better test yet. Sign-off's own attempt to prove the survivors equivalent ended with Yosys killed (exit -9) on the busy machine, so no proof was made or refused.

``--early`` on the globally placed database: PARTIAL, with lock, placement, exceptions, constrained and sdc passing (271,890 timed endpoints, 20 exceptions).

A first dry run on b37294e was stopped during its flow step once bb4ad76 held the remaining script changes; its function step had passed lock, design, bench and coverage.
