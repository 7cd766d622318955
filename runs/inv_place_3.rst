Inverse transform placement, third round (inv-3)
================================================

The inverse transform (``inv_txfm``) was mapped and placed alone with ``tests/unit/place_unit.sh inv_txfm`` at two threads after each step below, under the same conditions as units-2: SS, 5% OCV, 50 ps of uncertainty, ports budgeted at 200 ps, ideal clocks and plain flops. The whole lane was not placed again. Its flow-4 database was read for the worst inverse path only, which ran from ``u_inv.u_columns.operand[7][1]`` to ``u_inv.u_columns.partial[3][29]`` through about 30 cells (-173.9 ps).

Every stage latency is unchanged (8, 37, 105 and 307 cycles, so L4 to L32 stay 28, 80, 248 and 838), and so is the cycle timing of every port of ``inv_txfm``. The engine's own ports changed: ``in_start`` and ``in_cfg`` were replaced by one-hot starts (``in_starts``), and both instances are in ``inv_txfm``.

Cause
-----

The lane's recipe maps with ABC behind ``dc2``, which folds a prefix adder into a ripple chain because the chain has fewer nodes. In a test of one 30-bit adder, the generic netlist had 13 AIG levels after ``strash`` and 38 after ``dc2``. Mapping does not restore the depth: a 16-bit adder mapped with a 300 ps target still came out as a chain of MAJx2 cells at 467 ps. The inverse engines held up to three such adds in series in the product cycle (the digit sum, the rotation sum and the rounding), and the 4-point path held three in the column output cycle. The rest of the failing endpoints were selects and enables that fan out through chains of BUFx2, as in units-2.

Fix
---

You will find these changes in the RTL:

- Every carry-propagate add of the engines and of the 4-point path is a Kogge-Stone adder whose 4-bit group carries are kept nets (``g_add``). ABC cannot restructure across a kept net, so the prefix depth survives. An intermediate version of the RTL placed at -392.1 ps (TNS -201.2 ns, 97,001 cells) without the keep and at -352.2 ps (TNS -143.7 ns, 102,217 cells) with it.
- Both products of a rotator are summed in one carry-save tree and one add. The combining rotators hold their sums in carry-save form together with the rounding carry, and the multipliers with one constant reduce their digits to a carry-save pair in the operand stage, which had slack.
- The 4-point path forms each rounded sum from the upper halves of its carry-save pair plus the carry of the lower halves, so the butterfly and the output rounding need one add each.
- The write select of every computed value is a flop loaded from the next cycle's events and masked by a flush copy. The select is the same as before because no select event lies in a vector's first two cycles.
- Register copies kept apart in synthesis: five per combiner control, one operand per constant of a multi-constant multiplier, one pair of correction selects per constant and half word, one square read position per lane, and 32 flush copies (16 before).
- ``inv_txfm`` decodes the column engine's starts a cycle ahead from the next state of its read pipeline and feed, and the row head reads both candidate entries before the advance decode picks one.

The copies were counted by name in a generic synthesis of ``inv_txfm`` (``synth -run begin:fine``): all 595 registered write selects, 40 flops of each combiner control, 64 flush copies and 32 operand copies remain. The operand copies' own negate flops are 24, because ports 4 and 6 never negate.

Two new assertions compare the early decodes with the old ones (``column_starts`` and ``square_pick``). Each was seen to fail on a copy of the RTL with a wrong decode.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - cells
   * - 0fa90ba (before)
     - -333.5
     - -163.8
     - 85,770
   * - 200a855 (carry-save products, kept adders)
     - -281.6
     - -134.0
     - 100,210
   * - 9fae4f1 before its column starts, work tree (registered write selects, control copies)
     - -177.9
     - -24.5
     - 101,747
   * - f0bd959 (column starts)
     - -219.2
     - -44.8
     - 101,750
   * - ab8b259 (square read position)
     - -198.9
     - -18.3
     - 101,540
   * - 986f6e0 (row head), final
     - -160.7
     - -20.3
     - 101,329
   * - 986f6e0 with ``ABC_DELAY_PS=750``
     - -167.7
     - -15.2
     - 101,329

As in units-2, near-identical netlists move by about 50 ps from one run to the next, so the step from 9fae4f1 to f0bd959 is within that spread. The cells grew by 18% (15,559 cells, 13,900 um2 of cells against 11,900), most of it in the kept adders and the carry-save trees, which is more than the few per cent the plan allows.

Remaining paths
---------------

The unit is not at +100 ps. These are the worst paths of the final run:

- The operand stage of the one-constant multipliers (-160.7 ps): a value register with a fan-out of 8, the slot multiplexer, the 17-bit pre-addition, the wrap and negate selects, and the 8-word carry-save tree into ``fixed_pair``. The tree was moved here from the product stage, and one of its levels could go back.
- Writes into the engines' value registers (207 of the 400 worst endpoints): the last three cells, from a result bus of a rotator, combiner or adder to the write multiplexers spread over the register file, cost 250 to 350 ps of wire and fan-out. ``place_unit.sh`` runs no ``repair_timing``, which the lane's flow does.
- The 4-point column partial stage (-130.9 ps from ``u_tx4.column_kind``): the operand, the x0 - x2 + x3 add of the ADST and the 24-term carry-save tree with the kind pick in one cycle.

Not checked
-----------

- The whole lane was not synthesized or placed again, so the flow-4 figures still stand for the lane.
- One step (f0bd959's parent) mapped the column engine away: ``column_starts`` came from a function call inside an ``always_ff``, which read_slang left undriven. The unit bench passed on it, because simulation was correct. It was found by the cell count (68,178) and the missing SRAMs, and ``yosys check`` on the final RTL reports no problem.
- The four ``square_pick`` copies were renamed in generic synthesis and could not be counted by name.
- The ten top-level runs took 1,045 s on a shared machine, against about 700 s before. The share of the new carry-save functions in that was not measured.
