First routed database of the present RTL (cts-5, grt-4, route-2)
================================================================

These runs took lane-5's placed database (cb1e089, placed WNS -30.5 ps) through every stage after placement, in one build folder, with the flow at 5d10390 and e25bb98: gates over 64 sinks split by cluster, the tree stage, the chain relink, repair after the tree, global routing without repair, detailed routing, fill and the GDS. Twelve threads up to global routing and thirteen after it; the machine had been replaced, so nothing was reused from earlier builds. The commit f769a87 merged after lane-5 adds an assertion only, which synthesis does not read, so the netlist is that of cb1e089.

Tree and repair (cts-5)
-----------------------

The split added 190 gate copies to 28 gates. The tree stage took 2,364 s (the machine shared with the bench and the coverage run), the relink 19 s (128 chains in a new order) and the repair 3,377 s. ``make clock-report`` on the repaired tree (estimated wires)::

    clock_report: clock  kind         pins    min_ps   mean_ps    max_ps   skew_ps
    clock_report: clk    register    67041     499.9     593.5     685.6     185.8
    clock_report: hclk   register       94      92.4     104.2     114.8      22.4
    clock_report: clk    gate         1380     420.1     518.6     611.9     191.8
    clock_report: clk    sram            7     503.1     621.1     686.2     183.1

The register spread is 185.8 ps against 218.3 on cts-3, and the gates now land 75 ps ahead of the registers on average instead of about 160. Setup repair with propagated clocks (10% of the failing endpoints, five passes) halved the TNS and moved the worst endpoint to the predictor's path across the die (its clock arrivals were not read)::

       0* | ... | -219.926 |   -96777.7 |  -185848.7 |   3849 | u_pred.u_edges.g_left_group[9].u_gate.u_icg/ENA
    final | ... | -241.598 |   -73488.4 |   -93226.3 |   2719 | u_fwd.column_odd_triple[177]/D

Hold repair at both corners with the 20 ps margin inserted 14,869 buffers (1.4% of the area) and took hold from -85.1 to -64.5 ps (TNS -53.2 to -11.5 ns); the worst left is ``u_seq.data_in[32]``, a source port register against its input budget from the mean arrival. On cts-3 hold had ended at -136.0 ps, so starting each chain near the mean arrival (cts-4) took the scan inputs off the top of the list. The return loop reads -107.8 ps on this database (``make return-path``, estimated wires, propagated clocks).

Global routing (grt-4)
----------------------

Pin access, routing with three extra passes and the overflow allowed, 2,162 s in all::

    M2             2970158       1500850           50.53%             2 /  0 / 23
    M4             3672327       1418670           38.63%             2 /  0 / 21
    M6             2801299        421343           15.04%             1 /  0 / 13
    Total         20266057       6397555           31.57%             5 /  0 / 57
    Total wirelength: 4583010 um

On the global routes, both corners loaded: setup -176.5 ps (TNS -185.1 ns), hold -85.6 ps.

Detailed routing (route-2)
--------------------------

Detailed routing reused the access points that global routing had stored (``-no_pin_access``, since nothing moved between them), which took away the 21 minutes of pin access of route-1 and most of its memory: 8.7 GB after loading against 28 GB at 10% of route-1's first pass. It was given one pass (``ROUTE_ITERATIONS=1`` on make's command line) so that fill, the GDS and the sign-off checks would follow within the time left.

Track assignment took 3 minutes. The first pass then took 91.7 minutes at thirteen threads (17 CPU hours) and ended with 207,888 violations, 43.3 GB at its peak, and 3.77 m of wire::

        Completing 10% with 0 violations.
        elapsed time = 00:06:23, memory = 28770.98 (MB).
        Completing 50% with 96208 violations.
        elapsed time = 00:35:02, memory = 36019.41 (MB).
        Completing 100% with 160927 violations.
        elapsed time = 01:30:52, memory = 42070.59 (MB).
    [INFO DRT-0199]   Number of violations = 207888.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   2775      0   1218      0    153      0     29      0
    EOL                  0      0  11389      0   3465      0   2020      0    257      0     42      0      3
    Metal Spacing      530      0   5287      0  11923      0   2792      0    250      0    104      0      4
    Recheck            121      0  23813      0  17565      0   4755      0    619      0     81      0      7
    Short                0      1  19383   1176   7457    159   5242    140   1293     36    525     11     36
    eolKeepOut           0      0  59958      0  11308      0  10253      0   1440      0    255      0     12

``-droute_end_iter 1`` runs the first two passes, not one (the end iteration counts from 0). The second pass reached 10% in 8.5 minutes, so it would have needed about 85 minutes, longer than the time left; it was stopped there to free the machine for the checks on grt-4's database below. No routed database, fill, GDS, final netlist or sign-off run of the routed block exists.

What the first pass shows
-------------------------

M2 carries 120,000 of the 208,000 violations (end-of-line keep-outs 60,000, shorts 19,000, rechecks 24,000), and M3 most of the rest; M5 to M7 have under 5,000 together while global routing used them at 3 to 20%. The router is short of M2 tracks between the cell pins, which the global adjustment of 0.25 on M2 did not leave. The next run should hold back more of M2 and M3 at global routing (so that the global routes climb to M4 and above), spread the rate tables' array at placement, and give detailed routing the whole pass budget on a machine with nothing beside it: the peak of 43.3 GB of 47 leaves no room for a second large job.

Checks on grt-4's database
--------------------------

With detailed routing stopped, the netlist checks ran on grt-4's database, the present RTL's netlist after the tree, the chain relink, the hold buffers and global routing (a scratch working copy whose ``build/flow/final.odb`` names grt-4's database):

- ``signoff run --only structure,crossings``: structure PASS, 7 of 7 items (224 s), with the 3 constant outputs and 17 unread inputs that ``[[allow]]`` lists. crossings failed one item (6 of 7): the listed rate register ``u_cost.u_rate.slice[2][39]``, which reached the read data in the frozen RTL's netlist (checks-1), matches no crossing in this one; with that name taken out of the list it passes, 7 of 7 (766 s and 792 s).
- ``make scan-shift`` on the netlist written from grt-4's database (``make scan-netlist``): 128 chains and 67,131 scan flops, list and netlist agree, and every chain shifts its sequence (``scan_shift: 128 passed, 0 failed``; compile 80 s, simulation 506 s). The netlist after detailed routing and fill has the same chains, but the check has not run on it.

Not run
-------

Fill, GDS, the final netlist, ``make final-timing``, the return loop and clock report on routed wires, the scan shift of the final netlist and every sign-off check of the routed block. Repair after global routing is off (``ROUTE_REPAIR=0``), so setup and hold on the routed block would start from grt-4's -176.5 and -85.6 ps.
