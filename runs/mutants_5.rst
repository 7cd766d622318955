Mutant 100 and the DC value's hold over a block (mutants-5)
==========================================================

Mutant 100 of ci-9 takes the load condition of ``dc_pixel`` in ``pred_issue`` (``first_beat``) as always true, so the register samples ``dc_value`` in every cycle instead of once after a DC block's first beat. An ``extremes`` scenario caught it on b9ed8e7 only because a dropped final-pass block then wrote into the next superblock's first DC block, and the fix of R21 removed those writes.

Why no output changes
---------------------

A DC block D issues its N beats in consecutive cycles from cycle T (``seq_issue`` holds ``issuing`` from the tag load to the last beat). The mutant makes beat j use ``dc_value`` of cycle T + j + 1 instead of T + 1. In ``pred_dc`` that value depends on the issued tag, the availability, and the group and pair sums with their pending and late words. Over D's beats:

- The tag is D's own throughout.
- The availability (``next_avail_above``, ``next_avail_left``) changes only at a context load or reset, and every unit enters reset in the same cycle.
- A reload of the sums needs ``pass_start`` or ``sums_pending``. ``pass_start`` comes one cycle before a pass's first issue, which follows the previous block's last beat, and ``sums_pending`` is clear at every DC first beat (``a_sums_before_issue``).
- Only DC-mode and final-pass returns write group sums. In an evaluation pass DC blocks are ten blocks apart (40, 160, 640 and 2,560 cycles against stage latencies of 28, 80, 248 and 838), and D's own returns come after its last beat. In the final pass the launch waits for the previous block's latency less one, so its last word lands in D's issue cycle at the latest, the late word that ``pred_dc`` already handles.

The one exception is an early ``src_slot``: the last block of the abandoned superblock keeps issuing after the context load and sees the new availability. Its cost is cleared at the load, its DC writes are dropped (``ret_old``), the mode chains it writes are overwritten before they are read, and its reconstruction takes the DC value from ``queue_dc``, pushed in T + 1.

What was run
------------

A probe in a scratch copy compared ``dc_value`` with the held ``dc_pixel`` after every later DC beat over the ten runs: 17,034 DC blocks and 205,278 later beats. It found 194 differences, all in ``stream_errors`` and all on abandoned final-pass blocks after the context load (the 16x16 at (0, 0), beats 32 to 63, after the cut at 646,495 ns, and the 32x32 at (8, 0), beats 94 to 255, after the cut at 738,247 ns).

The property is now an assertion in ``intra_pred`` (``a_dc_steady``, f769a87): after a later DC beat, ``dc_value`` is unchanged, except on the beat after a context load. It was seen to fail in ``smoke`` on two faults planted in scratch copies (a late left word counted twice, at 47,850,000 ps; the final-pass gap one cycle short, at 47,848,000 ps) and passes the ten runs (1,943 s on the loaded machine) and the predictor's unit bench (4 of 4). The predictor's unit bench with the mutant applied also passes, as expected.

The assertion does not catch the mutant itself, since the mutation check simulates without assertions. Mutant 100 is argued equivalent on every beat whose result is used, like 5, 97 and 103; no tool has proved it.

Seen while reading
------------------

``final_above`` and ``final_left`` in ``intra_pred`` are set by any final-pass return and cleared only at ``pass_start``, so returns of an abandoned final-pass block that arrive after the next superblock's pass start still set bits; ``ret_old`` does not stop them. This matters only where that superblock's final pass does not cover the same groups: ``bottom_row_word`` would then take chain values instead of the above edge. It is not tested and is listed in the README.
