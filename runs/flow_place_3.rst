Placement repair experiments (place-3)
======================================

Two placement variants ran on the global placement of flow-2 (RTL a78bcc6, 536,620 cells), at eight threads, to find out whether the flow's own repair can close the 1 ns gap at placement before the RTL is changed. Setup was timed as in flow-1: SS, 5% OCV, the uncertainties, scan flops and clock gates, ideal clocks.

Repair of the placed netlist
----------------------------

The first variant ran ``repair_design`` and ``detailed_placement`` as ``flow/place.tcl`` does, then five passes of ``repair_timing -setup`` (unbuffer, size up, swap pins, buffer) and a second legalization. The whole run took 3,568 s, most of it in ``repair_timing``.

=========  ======================  ======================
unit       after repair_design     after repair_timing
=========  ======================  ======================
u_cost     -1,642                  -1,352
u_inv      -1,557                  -835
u_pred     -1,066                  -806
u_fwd      -1,024                  -832
u_seq      -842                    -804
u_quant    -263                    -263
top        -314                    -314
=========  ======================  ======================

Worst slack per unit in ps. TNS went from -7,628 ns to -5,567 ns, and 17,302 endpoints still failed. ``repair_timing`` resized 8,132 instances and inserted 541 buffers, then stopped with RSZ-0062.

The worst paths are not deep logic. The register read of the cost tables ran from the core-domain address register through the decode of 306 table words spread over the block, with about 700 ps of wire buffers. The final-pass scan looked up the decision table in ``rate_cost`` and returned its answer to the sequencer in the same cycle. The predictor's window port, the forward transform's coefficient selects and the quantizer's reciprocal fan out to thousands of loads in chains of BUFx2 that synthesis built before placement::

     73.45   73.45 ^ u_seq.u_issue.tag_pipe[5][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    290.65  450.14 v wire4686/Y (BUFx12f_ASAP7_75t_L)
     ...                six BUFx2 in series, 65 to 80 ps each
      2.77 1750.30 v u_pred.u_issue.window[219]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -806.29   slack (VIOLATED)

Synthesis buffers taken out
---------------------------

The second variant ran ``remove_buffers`` on the floorplan (31,520 buffers), then global placement and ``repair_design``. It was worse: WNS -1,404 ps and TNS -9,048 ns. ``repair_design`` rebuilt the high-fanout nets as daisy chains of 30 to 35 slew buffers (``u_fwd.run_tsize[0]`` to the operand registers, ``src_slot`` to the header registers), where synthesis had built trees. The flow keeps the synthesis buffers.

What was decided
----------------

Timing repair alone does not reach the -50 ps target at this size, and each pass takes about ten minutes. Two RTL changes followed at once (commit 00b50f7): the register read takes two stages through sixteen-word partial multiplexers, and the final-pass scan registers the decision table's answer and works out the coded area itself. The other paths need the control registers that fan out across a unit to be replicated next to their loads, the source stream to be registered at the pins, and the predictor's window port to be fed from local registers. Those changes are open. ``repair_timing`` stays out of the placement stage until the RTL paths are shorter.
