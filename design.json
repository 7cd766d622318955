{
  "top": "intra_lane",
  "files": [
    "rtl/intra_pkg.sv",
    "rtl/vp9_tables_pkg.sv",
    "rtl/inv_tables_pkg.sv",
    "rtl/ahb_bus_fsm.sv",
    "rtl/ahb_reg_master.sv",
    "rtl/ahb_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/core_reset_tree.sv",
    "rtl/cost_block.sv",
    "rtl/cost_burst.sv",
    "rtl/cost_decide.sv",
    "rtl/cost_mult.sv",
    "rtl/cost_rate.sv",
    "rtl/cost_region.sv",
    "rtl/cost_sse.sv",
    "rtl/cost_tables.sv",
    "rtl/fwd_compress.sv",
    "rtl/fwd_mac.sv",
    "rtl/fwd_transpose.sv",
    "rtl/fwd_txfm.sv",
    "rtl/intra_lane.sv",
    "rtl/intra_pred.sv",
    "rtl/inv_engine.sv",
    "rtl/inv_tx4.sv",
    "rtl/inv_txfm.sv",
    "rtl/pred_chain.sv",
    "rtl/pred_dc.sv",
    "rtl/pred_edges.sv",
    "rtl/pred_extract.sv",
    "rtl/pred_filter.sv",
    "rtl/pred_issue.sv",
    "rtl/pred_plan.sv",
    "rtl/pred_port.sv",
    "rtl/pred_queue.sv",
    "rtl/pred_recon.sv",
    "rtl/pred_return.sv",
    "rtl/quant.sv",
    "rtl/quant_lane.sv",
    "rtl/quant_setup.sv",
    "rtl/rate_cost.sv",
    "rtl/register_copies.sv",
    "rtl/reset_sync.sv",
    "rtl/sb_seq.sv",
    "rtl/seq_control.sv",
    "rtl/seq_issue.sv",
    "rtl/seq_receive.sv",
    "rtl/seq_recon_replay.sv",
    "rtl/seq_regs.sv",
    "rtl/seq_src_stream.sv",
    "rtl/seq_stage_check.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "intra_lane_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_64x256.sv",
      "tb/intra_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=stream_errors",
      "+test=edges",
      "+test=lossless",
      "+test=banks",
      "+test=extremes",
      "+test=early_slot",
      "+test=abandoned"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_superblock_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VP9 Bitstream & Decoding Process Specification"
    ]
  }
}
