Unit placement timing, third round (units-3)
============================================

Each unit was mapped with the lane's synthesis recipe and placed alone with ``tests/unit/place_unit.sh`` at two threads, as in units-2. The starting point was main at 0fa90ba, whose whole-lane placement (flow-4) failed by -263 ps. The inverse and forward transforms have records of their own (inv_place_3.rst, unit_place_fwd_3.rst); this record holds the predictor, rate and cost, the quantizer and the core reset.

Figures from one run to the next move by 40 to 60 ps on paths that did not change, because ABC and the placer respond to small netlist changes. Differences below about 50 ps between two runs of this table are noise.

=============  ==========  =========  ============  ============  ====================================================
unit           WNS before  WNS after  cells before  cells after   remaining worst path
               (0fa90ba)
=============  ==========  =========  ============  ============  ====================================================
intra_pred     -160.7      -35.4      38,971        39,652        return filter: window shift, avg adder, 13-way pick
inv_txfm       -333.5      -160.7     85,770        101,329       operand stage of the one-constant multipliers
fwd_txfm       -326.0      -163.4     115,757       129,489       row schedule to the transpose SRAM enable
rate_cost      -10.2       +74.2      66,102        67,379        decision product sum, ripple adder
quant          +15.9       +96.8      13,443        13,993        coef port, sign, 10-bit add to the numerator copies
sb_seq         +25.3       +125.8     24,871        24,789        no reset path among the worst
=============  ==========  =========  ============  ============  ====================================================

Changes
-------

- Predictor. The DC value and the filtered pixels are registered apart and picked after the registers, so the DC adder no longer shares the issue cycle's long wire. The late-write flags are kept in four copies per side. The groups' pair sums are kept in registers beside the groups, so each side adds four terms instead of eight, and the picks are registered a cycle ahead. The port's above side takes its repeated last pixel from its own copy of the reconstruction. New assertions ``a_one_late`` and ``a_reload_apart`` guard the new assumptions, and each was seen to fail on an edited copy.
- Rate and cost. The cost add is split over two phases (rate parts and SSE in halves, then the totals), the mode cost lookup is taken a cycle ahead from the SSE stage, the ZERO products use a local copy and signed digits, and the decision's lambda products use radix-4 digits with three times lambda formed ahead.
- Quantizer. The step lookups stay in ``quant_setup`` and the lane copies load a cycle later, the rounding offset is added in a 10-bit part after the port, and each partial product has its own copy of the numerator. An assertion checks that no superblock's first beat arrives while setup rewrites the lane values.
- Core reset. The synchronized core reset goes through a common register and then a kept copy for each unit (seven for the sequencer, in groups of at most 64 loads), so every unit enters and leaves reset two clock cycles later than before, all in the same cycle. doc/interface.rst gives the cycles at the pins. The seven copies and the common register survive synthesis (14 flops in ``u_core_copies`` of the mapped lane).

ABC's delay target
------------------

Every unit was also mapped with ABC's delay target at 750 ps instead of the clock period. The netlists of the predictor, rate and cost, quantizer and sequencer were identical or within noise, and the two transforms were within noise (-167.7 and -172.7 ps against -160.7 and -163.4). The target stays at the period.

Not reached
-----------

The target of +100 ps for each unit alone. The transforms grew by 18% (inverse) and 14% (forward), mostly kept adders, carry-save trees and registered digit enables. One manual mutant of the predictor's pair sums (a late partner dropped from a single-group pick) survives the unit bench, because no case returns one group of a pair in the issue cycle while its partner is kept.
