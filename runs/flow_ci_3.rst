CI flow and placement of the merged RTL (flow-3)
================================================

``.ci/run`` ran on a fresh clone of 290b09b with an empty home folder and a copy of the locked limits beside it, as CI does. Its RTL is that of the landing except for two assertions in ``sb_seq`` (2e6ad13), which synthesis ignores. Detailed placement then ran on the clone's global placement with ``flow/place.tcl`` at four threads.

Synthesis
---------

Yosys mapped 353,879 cells, 48,200 um2 and 54,059 flops in 1,444 s, against 536,620 cells in flow-2.

=========  ========  ======  ===========================================
unit       cells     um2     change from flow-2
=========  ========  ======  ===========================================
u_fwd      115,003   14,900  radix-8 digit multipliers (197,338)
u_cost     82,247    11,200  two-stage register read, bank holds (70,848)
u_inv      79,984    10,900  shift-and-add rotators (194,025)
u_pred     37,725    6,090   unchanged (37,750)
u_seq      24,674    3,270   edge tags, registered scan lookup (22,379)
u_quant    13,405    1,660   unchanged (13,489)
u_ahb      617       85      staged address phase (567)
=========  ========  ======  ===========================================

The size ceiling of 150,000 cells is still missed (``intra_lane:size`` in ``signoff/pending``). The scan swap left 111 core chains of at most 487 flops and one fabric chain of 92 flops, so K = 112 holds.

Floorplan and global placement
------------------------------

At 52% starting utilization the cell area after the scan swap (52,132 um2) and the macros (10,438 um2) gave an outline of 491.40 x 245.70 um. The floorplan check passed all 60 items, and the planted fault (one macro turned) was caught. Global placement took 638 s with a routing overflow estimate of 40.8 (GPL-0041), 0.22% of the tiles.

Placement and timing
--------------------

``repair_design`` resized 544 instances and inserted 4,276 buffers, and ``check_placement`` was clean with 369,766 instances (900 s). Setup at SS with 5% OCV, the uncertainties, scan flops and clock gates, ideal clocks: WNS -1,183.7 ps and TNS -4,253.5 ns.

=========  ==========  =================  ==========
unit       worst (ps)  failing endpoints  flow-1
=========  ==========  =================  ==========
u_pred     -1,184      1,583              -1,045
u_inv      -1,008      4,800              -1,029
u_cost     -947        2,087              -1,217
u_fwd      -795        1,799              -1,042
u_seq      -382        126                -1,148
u_quant    -154        101                -224
top        -124        2                  n/a
u_ahb      +559        0                  +663
=========  ==========  =================  ==========

The register read and the final-pass scan no longer appear among the worst paths. The worst cost path is now the write decode of the token tables, from the core-domain address register through twelve BUFx2 in series that synthesis built for its fanout to the clock gates of 306 table words::

     63.50   63.50 ^ u_ahb.u_master.reg_addr[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     ...       twelve BUFx2 in series, 54 to 137 ps each
      0.02 1870.47 ^ u_cost.u_tables.g_bank[0].g_word[65].u_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)

The return loop, from the reconstruction's prediction register through the add, the clip and the fan-out to the ten chains' left lines, has -27.0 ps (``make return-path`` on this database)::

    104.28  104.28 ^ u_pred.u_recon.prediction_q[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...       carry chain and clip, then an INVx4 and four BUFx24 that fan out to the chains
     17.09  970.37 v u_pred.g_chain[5].u_chain.g_left.g_group[1].pixels[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -26.98   slack (VIOLATED)

The predictor's window port (issue tag from the sequencer across the block to the 520-bit window mux), the inverse engine's configuration select into its partial products, and the forward row multiplier's operands follow the same pattern. The -50 ps target at placement is not met. The next changes are a registered write decode of the tables, which the register bus's wait states allow, local copies of the select and configuration registers next to their loads, and the issue tag taken into the predictor one cycle ahead.

CI steps
--------

==============================================  ==============  ==============================================================
step                                            time            result
==============================================  ==============  ==============================================================
model tests                                     72 s            pass
four-state check                                285 s           pass
synthesis to global placement, floorplan check  3,097 s         pass, every floorplan item passes
planted floorplan fault                         65 s            caught
signoff --early on the placed database          964 s           PARTIAL: lock, placement, exceptions, constrained, sdc pass
lock, design, bench, mutants on 29646ac         2,530 s         pass: lock, design, bench, mutants (30 of 30, 18 of 20)
==============================================  ==============  ==============================================================

The function step runs beside the flow, so the whole run took about 75 minutes. In the dry run on 290b09b the function step failed on the design check (the bench reached inside the design in 25 places) and the mutation check could not build that bench on its netlist. Those references were taken out (2e6ad13), and the function step ran again on a fresh clone of 29646ac.
