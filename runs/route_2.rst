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

The register spread is 185.8 ps against 218.3 on cts-3, and the gates now land 75 ps ahead of the registers on average instead of about 160. Setup repair with propagated clocks (10% of the failing endpoints, five passes) halved the TNS and moved the worst endpoint to the predictor's path across the die, whose launch and capture leaves differ by most of the tree's spread::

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

Detailed routing reused the access points that global routing had stored (``-no_pin_access``, since nothing moved between them), which took away the 21 minutes of pin access of route-1 and most of its memory: 8.7 GB after loading against 28 GB at 10% of route-1's first pass. It was given one pass (``ROUTE_ITERATIONS=1`` on make's command line) so that fill, the GDS and the sign-off checks fit the session.
