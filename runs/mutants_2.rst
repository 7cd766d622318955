Mutants (mutants-2)
===================

``signoff run signoff/intra_lane.toml -j 8 --only lock,design,bench,mutants`` ran on a fresh clone of 29646ac with the locked limits beside it. Lock, design (14 of 14) and bench (14 of 14, the ten runs taking 546 s in all on the loaded machine) passed. The mutation check took 2,064 s and passed both bars: 30 of 30 mutants drawn over all modules were caught (bar 26), and 18 of 20 drawn in control logic (bar 14).

Survivors, each to be answered by a better test:

===  =======  =====================================================================================================
id   draw     change
===  =======  =====================================================================================================
95   control  ``inv_tx4.sv:173``: the clock-gate enable of row register 2 of the 4-point inverse stuck at 1
99   control  ``cost_decide.sv:230``: ``state == MERGE`` stuck at 1 in the merged-cost select
===  =======  =====================================================================================================

Mutant 99 is the change that survived mutants-1 as 101. It cannot change any output: ``merged_cost`` is read in PUSH, SUM_LOW and SUM, one to three cycles after MERGE at the same level, and none of its inputs can change in between (the register that selects the better child is set in MERGE_LOW, a region's best cost changes only when a block completes a region of that size, at least 16 cycles apart, and a node register's head shifts only on its own push or at the burst). The argument was checked with a scratch assertion over all ten runs, not by a tool's proof, and sign-off's equivalence proof did not settle it. Mutant 95 keeps a row register of the 4-point inverse loading in every cycle; whether any input can make the extra loads visible was not worked out. The five other survivors of mutants-1 (6, 16, 20, 105 and 109) were answered by the scenarios added to the ``extremes`` run (bench-2), and none of the changes drawn this time in the new edge-tag, bank-hold, register-access or transform logic survived.

In the CI dry run on 290b09b the same check could not build the bench on its netlist, because the bench then reached inside the design; that was fixed in 2e6ad13.
