Sign-off of route-8's block, and the post-route ECO on it
=========================================================

This record continues abandon_1.rst on the same build folder (0ce483c's RTL laid out with 5273623's flow on this machine, route-8). It gives the sign-off subsets that had not reported there (so-7), and the first runs of the post-route ECO stage of 8663583 (eco-2 to eco-4, eco-route-1) on route-8's database. No database of the ECO was routed to the end: the figures of the block in the README remain route-8's.

so-7: sign-off subsets on route-8's block
-----------------------------------------

Each subset had its own ``--out`` folder; the ECO's repair ran beside the first two.

- ``--only drc`` (1,738 s): **drc PASS**, 3 of 3 items. The deck ran on 271 of the die's 1,352 windows; 170,227 markers lie in 18 rules that sign-off does not judge. With so-6's lvs PASS (7 of 7), both deck checks pass on route-8's block.
- ``--only corners,parasitics,slack,electrical,clocks`` (``-j 3``): corners PASS (11 of 11), parasitics PASS (3 of 3).

  - **slack OPEN** (35 of 42 items): func SS setup **-196.0 ps**†, 2,042 of 137,089 endpoints, TNS -69.47 ns, from ``u_inv.row_beat[6]`` into ``u_inv.u_ti1.u_macro/wd_in[102]``; TT +141.4 ps, FF +211.3 ps (from the corners' ``setup.rpt``). Hold, the same in func and shift: **-32.0 ps** at FF (385 endpoints, TNS -4.59 ns), -30.5 ps at TT (165, -2.34 ns), -29.3 ps at SS (114, -1.40 ns), all at the source port registers ``u_seq.data_in`` against their input budgets (``src_data[8]`` and ``src_data[0]``).
  - **electrical OPEN** (7 of 13 items; the capacitance items pass): slew over the SDC's 320 ps on 1,322 pins at SS, 29 at TT and 25 at FF, in both modes. The worst is still the input of the scan enable tree's top buffer ``scan_en_tree_3_0_0/A``, 1.002 ns at SS and 0.994 ns at FF, then ``scan_en_tree_2_0_3/A`` (0.628 ns). 5273623's root buffer at the port (``scan_en_tree_root``, BUFx12f) drives the two top buffers, so the port's driver is not the cause: a slew that hardly changes from SS to FF points at the wire from the root to ``scan_en_tree_3_0_0``. That wire has not been measured.
  - clocks: killed when the ECO's detailed routing took the machine's memory (below); not reported.

- ``--only placement,macros,grid,antenna`` on route-8's block: placement PASS (4 of 4, 250 s), grid PASS (7 of 7, 391 s), macros PASS (11 of 11, 417 s), antenna N/A (the kit has no antenna rules). ``--only clocks`` was started again beside it and had not reported when this record was written.

The layout subset's routing check (64 minutes on route-7's block) was not run on route-8's block.

so-8: routing and clocks on route-8's block
-------------------------------------------

Both subsets ran side by side, each with its own ``--out``, on route-8's files from fin-6; a trial of the tree stage ran beside them in another build folder.

- ``--only routing`` (5,406 s): **routing PASS**, 6 of 6 items.

  ::

    inside    0 signal nets have a wire or pin wholly outside the die
    opens     0 of 486793 signal nets open
    rules     0 violations
    shorts    0 shorts
    top_layer 0 nets above M7

  Wire per layer (um): M2 729,114, M3 1,280,420, M4 915,910, M5 327,759, M6 144,780, M7 13,395; 5,459,747 vias.

- ``--only clocks`` (11,553 s, one corner at a time): 16 of 17 items passed, verdict FAIL.

  ::

    port_skew/func/SS/clk   0.041595 ns (at most 0.05), u_cost.u_decide.node8_costs[0][1181]$_DFF_P_/CLK at 0.4609, mean 0.5025; 0 of 448 port registers over
    port_skew/func/SS/hclk  0.0014737 ns (at most 0.1); 0 of 70 port registers over
    slew/func/TT            54.459 ps (at most 60), u_fwd.g_group_slot[0].word[11]$_DFF_P_/CLK; 0 of 67141 pins over
    fail pending/*: nothing fails under the pending row intra_lane:clocks: remove the row

  TT and FF read 31.6 and 26.3 ps of port skew; shift mode gives the same figures against its 0.5 ns limit. The one failing item is the pending row, which listed the check as not reported; it is removed. A second run without the row (``-j 2``) had finished the six STA runs and was in its first audit step when it was stopped after 92 minutes (the first run's audit steps took about 46 minutes each), so the verdict on record is still FAIL.

The scan enable tree's top wires, read from route-8's ``final.odb``: the root buffer at the port, (494.7, 256.8) um, drives ``scan_en_tree_3_0_0`` at (160.5, 152.6) and ``scan_en_tree_3_1_0`` at (431.2, 152.0), 438 and 169 um away; these drive 16 and 12 buffers of the 80 um level, spread over up to 280 by 210 um. Their inputs are the 27 tree pins over the slew limit (0.32 to 1.0 ns). The other 1,295 pins over it at SS are logic inputs, 851 of them by less than 30 ps, which the tree stage's repair had met on estimated wires.

The ECO's repair (eco-2 to eco-4)
---------------------------------

Cause addressed: the tree stage's hold repair (``repair_timing -hold -allow_setup_violations``) puts its buffers at the first driver of each hold path that has a failing load, without looking at setup. Where a long path and a short one share the last gates before a pin (the transpose SRAMs' write data, whose model asks 50 ps of hold at every corner, derated by 1.10), the buffers land after the shared gates, and the long path pays for the short one (route-8's worst path: about 730 ps of decode, then nine hold buffers after ``_569523_`` and ``_569524_``). The resizer's hold repair without ``-allow_setup_violations`` inserts a buffer only where the failing loads' setup slack exceeds the hold miss and the buffer's delay, which on such a path is ahead of the shared gates.

``flow/eco.tcl`` (8663583), ``FAST_CORNER=1``, eight threads, on route-8's ``5_2_route.odb`` with its own extraction read back (outside make's date chain, whose synthesis inputs were newer than their outputs in this folder):

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - TNS (ns)
     - hold (ps)
   * - before (agrees with fin-6 and so-7)
     - -196.03
     - -69.47
     - -33.51
   * - 1,321 of 15,545 hold buffers removed (those with negative setup slack at their output)
     - -112.00
     - -43.61
     - -38.34
   * - hold repair, margin 10 ps, setup violations not allowed (1,174 endpoints)
     - -112.00
     - -43.64
     - -10.16
   * - the same again (55 endpoints)
     - -112.00
     - -43.64
     - -3.04
   * - hold repair with setup violations allowed, margin 0 (2 endpoints)
     - -112.00
     - -43.64
     - +0.38

The repair reported 39, 7 and 3 hold buffers; the written database (5_3_eco_repair.odb) holds 3,603 new BUFx2 against route-8's (a probe comparing the two databases), and no cell of route-8 moved or changed master. The repair's counter starts from zero again after each insertion that it takes back (read in OpenROAD's RepairHold source), so its count is not the database's. Legalization ran with every other cell locked (DPL: 3,603 cells, largest move 25.1 um). 7,385 nets were touched, and 7,407 signal nets had no wires when routing started.

- eco-2: the first version repaired setup after the first hold pass; ``repair_timing -setup`` stopped at once with RSZ-0074 ("Failed to build tree from global routes", net ``_099233_``, 1 of 10 pins found).
- eco-3: the same with ``-skip_buffering`` stopped the same way at the same net. After ``read_spef`` the resizer takes the parasitics as routed and builds a net's tree from global routes, which this session has not made (read in OpenROAD's resizer source). Setup repair is therefore off in the stage (``ECO_SETUP_REPAIR = 0``), and the -112.0 ps remain for a later repair.
- eco-4: the table above.

The -112.0 ps are timed on route-8's extraction for unchanged nets and on placement estimates for the nets that the repair changed; they are not a routed figure.

eco-route-1: routing of the ECO
-------------------------------

``flow/eco_route.tcl`` at twelve threads: global routing of all nets (12 min 49 s), then detailed routing, which loads the wires left in place. Its first pass reached 10% with 0 violations after 1 min 42 s at 44.7 GB, and the kernel then killed it at the machine's 47 GB (49.0 GB resident); the sign-off clocks subset running beside it was lost with it. route-8's full detailed routing peaked at 43.4 GB at twelve threads, so the ECO's first pass, which walks the whole die with the kept wires loaded, takes more. A second start at six threads was stopped before its first pass, because it could not end and be signed off within the session. The stage has not routed a database.

Open after this record
----------------------

- The ECO's routing at fewer threads, then finish, extraction and sign-off of the ECO block; ``ECO = 1`` is not the default, so ``make finish`` builds route-8's block as the README gives it.
- Setup repair on the routed database (RSZ-0074 above).
- The scan enable tree's top wire (1.0 ns of slew at ``scan_en_tree_3_0_0/A``).
- Sign-off's routing and clocks items on route-8's block.
