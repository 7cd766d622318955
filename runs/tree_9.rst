Tree stage with hold repaired within the setup slack (cts-14, grt-9)
====================================================================

route-8's block (0ce483c's RTL, 5273623's flow) was signed off with setup at -196.0 ps†, hold at -32.0 ps and 1,322 pins over the slew limit at SS (so-7, eco_1.rst). Three causes were found in its tree stage, and e12d769 changes that stage for all three. This run took rd-5's ``4_0_gates.odb`` from route-8's build folder through the tree stage, the chain relink and global routing of e12d769's flow, at eight threads and in a build folder of its own. It was not routed in detail.

Causes and changes
------------------

- Hold buffers on setup paths. The tree stage's hold repair ran with ``-allow_setup_violations`` from its first pass, and put buffers on the gates that the inverse transform's long ``row_beat`` select shares with short paths into the transpose SRAMs' write data. Setup fell from -52.5 to -163.5 ps† there (cts-13). ``cts_repair.tcl`` now repairs hold within the setup slack first and runs the flagged pass only on what is left.
- Scan enable tree. The tree's 320 um bins and its root buffer at the port left top branches of 169 and 438 um, and their loads read 0.57 and 1.0 ns of slew at SS. The bins now double above 80 um (``SCAN_EN_BINS = 5 20 80 160 320 640``), so that no buffer above the 80 um level drives more than four loads. Any branch longer than ``SCAN_EN_SPAN_UM`` (90) gets repeaters on the straight line to its load.
- Slew on routed wires. The tree stage's ``repair_design`` runs before the clock trees on placement estimates. After routing, 1,295 logic pins were over 320 ps at SS, 883 of them by at most 10% and 1,118 by at most 15%. ``cts_repair.tcl`` now runs ``repair_design -slew_margin 15`` on the built trees.

Results
-------

From ``cts.log``::

    cts: scan_en level 0, 4190 buffers for 68517 loads, 0 repeaters
    cts: scan_en level 1, 322 buffers for 4190 loads, 0 repeaters
    cts: scan_en level 2, 28 buffers for 322 loads, 0 repeaters
    cts: scan_en level 3, 8 buffers for 28 loads, 0 repeaters
    cts: scan_en level 4, 2 buffers for 8 loads, 8 repeaters
    cts: scan_en level 5, 1 buffers for 2 loads, 2 repeaters
    cts: scan_en root buffer at the port for 1 loads, 3 repeaters

The clock trees are the same as cts-13's, with the same skew reports and ``clk period_min = 1248.02``.

From ``cts_repair.log``::

    [INFO RSZ-0038] Inserted 833 buffers in 405 nets.          (repair_design, 415 slew violations with the margin)
    final | 17 | 2956 | 389 | 0 | 20 | +0.0% | -52.454 | -33995.0 | ...   (setup passes)
    [INFO RSZ-0032] Inserted 15009 hold buffers.               (within the setup slack)
    worst slack max -52.45
    worst slack min -35.60
    [INFO RSZ-0046] Found 1582 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4170 hold buffers.                (with -allow_setup_violations)
    worst slack max -115.97
    worst slack min 13.03

.. list-table:: Setup at SS and hold at the worse of SS and FF, on estimated wires
   :header-rows: 1

   * - point
     - cts-13 / grt-8 (5273623)
     - cts-14 / grt-9 (e12d769)
   * - after the tree stage's setup passes
     - -52.5 ps
     - -52.5 ps
   * - after hold repair
     - -163.5 ps†, hold -33.7 ps, 15,545 buffers
     - -116.0 ps†, hold +13.0 ps, 19,179 buffers
   * - global routes
     - -198.8 ps†, TNS -69.9 ns, hold -32.5 ps
     - **-94.5 ps**†, TNS -54.7 ns, hold **+1.4 ps**
   * - overflowing edges
     - 0
     - 0
   * - routed nets
     - 483,953
     - 488,391

The stages took 988 s (tree), 46 s (relink), 2,306 s (repair) and 1,323 s (global routing).

The first hold pass leaves its worst miss at the source port registers (``u_seq.data_in[0]``, -35.6 ps). That path has over 400 ps of setup slack, and the pass still did not mend it. The flagged pass mends it, with 4,170 more buffers. That pass also costs 63 ps of setup, and where it puts those buffers was not looked into.

The tree's geometry, read from ``5_1_global_route.odb`` with a probe script: above the 80 um level no load lies more than 83.1 um from its driver, and the root's trunk has three repeaters at 73 to 74 um spacing. ``make scan-enable-slew`` on that database, with placement estimates, reads 93.7 ps at the worst scan enable pin and no other pin over the limit. Those estimates also showed nothing over the limit on route-8's tree, so only an extracted block can show whether the top branches now meet 320 ps.

.. image:: layout_grt9.png

``layout_grt9.png`` is grt-9's database, drawn by ``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``: its 494,561 cells coloured by unit, the cells that the flow added (tree, hold and repair buffers) in grey, the SRAM macros as grey boxes.

Not run
-------

Detailed routing of grt-9 needs about 43 GB and two hours at twelve threads (route-8). In this session it could not run beside sign-off's clocks check, nor end before the work had to land. Finish, extraction and sign-off have not run either. So the effect on the routed slack, hold and slew is unknown, and every figure above is an estimate.
