Row select copies in the forward transform (lane-5)
=================================================

integ-6 placed the RTL of 1db677d at -68.5 ps. Its worst path started at one of the sixteen row select copies of the forward transform's operand stage, ``u_fwd.u_operand_row.g_copy[4].value[2]``, and reached the operand multiplexer through three BUFx2 in series (177 ps) before the odd triple's add into ``u_fwd.g_operand[4].odd_triple[16]``. Each copy served the two row samples of a folded pair, ``index`` and ``31 - index``, so each bit drove 32 AND-OR inputs spread over two operand columns.

Commit cb1e089 registers one copy per row sample, 32 copies of four bits, so that each bit drives the 16 inputs of its own sample. Synthesis keeps the 64 added flops (``keep``) and gave 135 cells fewer in the forward transform (132,916 against 133,051). The forward transform's unit bench passes (42,400 beats, each with its cycle).

Both runs below are ``make place`` from a fresh build folder (synthesis, scan swap, floorplan on the frozen outline, global placement, placement with repair), SS with 5% OCV, ideal clocks, scan flops and clock gates in. integ-6b is integ-6's RTL run again at eight threads on this machine; it gave integ-6's figures to the tenth of a picosecond and the same 467,884 instances, so the flow repeats across the thread counts used (four and eight).

.. list-table::
   :header-rows: 1

   * - unit
     - integ-6b, 1db677d (ps, failing)
     - lane-5, cb1e089 (ps, failing)
   * - whole lane
     - -68.5, TNS -2.39 ns, 240
     - -30.5, TNS -1.38 ns, 182
   * - forward transform
     - -68.5 (73)
     - -30.5 (35)
   * - inverse transform
     - -32.2 (100)
     - -28.3 (87)
   * - rate and cost
     - -2.7 (1)
     - -21.5 (2)
   * - predictor
     - -32.9 (58)
     - -13.1 (49)
   * - sequencer
     - -8.8 (5)
     - -9.9 (5)
   * - quantizer
     - -19.6 (3)
     - -3.7 (4)
   * - AHB slave (hclk)
     - +576.5
     - +584.6
   * - placed instances
     - 467,884
     - 467,583

The failing count of lane-5 is the sum of the units' counts. Every operand stage endpoint now meets -30.5 ps. The worst path is again the predictor's DC pick across the die into the column triple, which lane-3 and lane-4 had at -71.9 and -151.7 ps::

    u_pred.u_issue.u_dc_pick.g_copy[2].value/QN      55.8
    BUFx2, BUFx2, AO21x2 (DC or filtered pick)       115.3
    five BUFx12 wire repeaters                       308.2
    XOR2, XNOR2, XOR2, AND2 ... AO21x2 (residual and triple)   477.4
    u_fwd.column_odd_triple[177]/D                   slack -30.5

This path moved by 80 ps between runs of nearly the same RTL, so the margin of 19.5 ps against -50 ps rests on this placement and is not a structural fix.

The return loop reads -10.6 ps at lane-5's placement (``make return-path``: 7,980 chain registers, worst at ``u_pred.g_chain[8].u_chain.g_above.g_group[3].pixels[30]``, estimated wires, ideal clocks), against -2.7 ps on integ-6.

Synthesis of cb1e089 (lane-5's own run): 380,437 cells, 54,100 um2. Flops by unit, counted as the DFF cells of each module in the synthesis report: forward 14,543, inverse 13,777, rate and cost 19,352, predictor 12,312, sequencer 5,465, quantizer 1,519, AHB 164, top 18, in all 67,150. ``make check-floorplan`` passes every item on lane-5's floorplan and ``make check-floorplan-fault`` fails its turned macro as it must.

CI's whole dry run was not made on this RTL. Its parts were run apart on the same build: ``signoff run --only lock,design,bench,coverage`` (fn7) passed every item, with the ten runs in 1,897 s on a shared machine, 99.8% of lines and 99.5% of branches; f769a87, which adds one assertion, was merged while fn7 built its bench. ``signoff run --early`` on lane-5's global placement (early-7) gave PARTIAL with lock, placement, exceptions, constrained and sdc passing, as on ci-9. ``make design-report`` on lane-5's placement: utilization 53.1%, SLVT 0.49% (2,229 of 455,173 cells), 128 chains of 92 to 528 flops. The mutation check was not run on cb1e089; its draw comes from each expression's text, and cb1e089 changes the text of one select expression in the forward transform.
