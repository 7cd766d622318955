Forward transform placed alone (units-3 fwd)
============================================

The forward transform was mapped and placed alone with ``tests/unit/place_unit.sh fwd_txfm`` (two threads), first on main at 0fa90ba and then on each step of the rework. The whole lane was not placed again.

Cause
-----

At flow-4 the unit failed on 1,158 endpoints, led by the row products::

     56.45   56.45 ^ u_fwd.u_row.g_lane[1].g_half[0].g_select[0].select[4]$_DFF_P_/QN
     ...       BUFx2, AND3x1, BUFx2, AND4x1, BUFx2, OA222x2, OA21x2: select decode and operand select
    439.47         XNOR2x2, then the 41-row compressor
   1089.63 ^ u_fwd.u_row.s_rows[1][80]$_DFF_P_/D
   -148.7   slack (VIOLATED)

The configuration select was decoded into the digit rows in the product cycle, which then also held the whole compressor. Alone, the worst path of 0fa90ba was the column pass with its x3 adder in front of the compressor (-326.0 ps in this run).

Changes
-------

Every port keeps its cycle timing, and no stage latency of the unit changed.

- The product stage registers every digit row's enables (one, two, three, four, negative) from local select copies, one flop per enable with a keep, so an enable drives only its own row. The copies are loaded a cycle ahead from the next step: the row pass from its next beat, the column pass from its line registers (16 and 32 points). The 4- and 8-point column configurations enter the product cycle directly through six registered bits, so that no select decoded from the pins fans out across the array.
- The compressor stops at four rows per half. The sum stage finishes both halves, adds the low half for 4 and 8 points, and compresses both halves into the two rows of the extra stage, which keeps its one adder.
- The row pass registers its sums with a spare bit and picks the result and its scale behind the output register.
- The column operands register their x3 values. Each source forms its own triple (the arriving residual as 3 src - 3 pred, the folded pairs in one sum), and the load selects are registered a cycle ahead. The row pass forms its folded triples in one sum as well.
- The late operand at 8 points is switched in each lane by its own select copy (12 copies).
- ``run_tsize`` has its own keep. Merged with its equal ``wide`` copies, it drove the row schedule through six BUFx2 in series.
- The row timers' firing and the last-beat compare are registered a cycle ahead.

New assertions check the assumptions: one column source per cycle, no direct configuration beside a registered one, and the registered timer firing and last-beat flag against their compares. Each of the four failed in the unit bench on an edited copy of the RTL. An edit of the last-beat flag to the current size instead of the next one passed, and it is equivalent, because the size changes only at a firing, where the next beat is 0.

Results
-------

All figures are from ``place_unit.sh`` (SS, 5% OCV, 50 ps uncertainty, ports at 200 ps, plain flops, ideal clocks).

=========  ===========  ===========  =========  ========  ===========
commit     ABC target   WNS (ps)     TNS (ns)   cells     area (um2)
=========  ===========  ===========  =========  ========  ===========
0fa90ba    1000 ps      -326.0       -149.5     115,757   15,495
8aa18f3    1000 ps      -163.4       -22.8      129,489   17,625
8aa18f3    750 ps       -172.7       -28.1      129,489   17,626
=========  ===========  ===========  =========  ========  ===========

At 750 ps ABC mapped the same number of cells, and the placed figures are within the run-to-run spread of the default, which suggests that the remaining delay lies in wires and buffers that ABC's model does not see. The flops rose from 9,645 to 14,119. The enables are 1,568 flops in the row pass and 1,555 in the column pass, the kept rows about 1,000, and the rest the column triples, the local copies and the row output words. The flop counts in a netlist mapped with named flops matched the enables that the digit tables call for, so the keeps held. Four of the eight ``wide`` copies of the operand controls were still merged.

On 8aa18f3 the worst path runs from the row schedule to the enable and address of a transpose memory (-163 ps). 447 endpoints fail, 36 of them by more than 100 ps. The worst input path is ``pred`` to the column triples (-64 ps), and the worst output path has +361 ps. Because ``place_unit.sh`` writes flops without names, 7a2085c (the same RTL without the registered timer firing) was also mapped with named flops and placed. There, after the row select copies (-291 ps, which the timer change addresses), came the column operand loads (-115 ps), the transpose memory addresses (-112 ps), the column and row compressors (-70 to -84 ps) and the row operand controls (-83 ps).

The fwd_txfm unit bench (42,400 beats at their cycles), ``tests/unit/run_benches.sh`` (seven units, 6 min) and the ten runs of ``tb/run_bench.sh`` (860 s of runs) pass on the RTL of 8aa18f3.

Not reached: +100 ps alone. The worst paths left are control paths from the row schedule to the transpose memories and the column operand loads, each 100 to 160 ps short, and then the compressors of the product stage (70 to 85 ps short), which no further register can shorten without a change of the stage latencies. The area grew by 13.7%, well beyond a few per cent: about 900 um2 for the registered enables, 300 um2 for the kept rows, and most of the rest for the triples formed per source (about 900 um2 of logic from 490ccd5 to 2c32e17). The whole lane was not placed again, and the figures have the usual run-to-run spread of about 50 ps.
