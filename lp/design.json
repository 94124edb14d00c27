{
  "top": "md_lane",
  "files": [
    "build/lp/src/rtl/ahb_regs.v",
    "build/lp/src/rtl/cfg_shadow.v",
    "build/lp/src/rtl/clock_gate.v",
    "build/lp/src/rtl/cost_acc.v",
    "build/lp/src/rtl/delay_line.v",
    "build/lp/src/rtl/fabric_reset_sync.v",
    "build/lp/src/rtl/fwd_xform.v",
    "build/lp/src/rtl/gated_delay.v",
    "build/lp/src/rtl/intra_pred.v",
    "build/lp/src/rtl/inv_xform.v",
    "build/lp/src/rtl/md_lane.v",
    "build/lp/src/rtl/mode_seq.v",
    "build/lp/src/rtl/ms_port.v",
    "build/lp/src/rtl/out_port.v",
    "build/lp/src/rtl/quant.v",
    "build/lp/src/rtl/quant_lane.v",
    "build/lp/src/rtl/rate_est.v",
    "build/lp/src/rtl/recon_path.v",
    "build/lp/src/rtl/reset_gate.v",
    "build/lp/src/rtl/reset_mux.v",
    "build/lp/src/rtl/reset_sync.v",
    "build/lp/src/rtl/sram_128x64.v",
    "build/lp/src/rtl/sram_256x64.v",
    "build/lp/src/rtl/sram_64x256.v",
    "build/lp/src/rtl/sync_cell.v",
    "build/lp/src/rtl/valid_delay.v",
    "build/lp/src/rtl/wht_forward.v",
    "build/lp/src/rtl/wht_inverse.v",
    "build/lp/src/rtl/y2_unit.v"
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
    "top": "md_lane_tb",
    "files": [
      "build/lp/src/tb/stream_source.sv",
      "build/lp/src/tb/stream_sink.sv",
      "build/lp/src/tb/ahb_master.sv",
      "build/lp/src/tb/md_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=winners +seed=2",
      "+test=keyframe +seed=3",
      "+test=rightedge +seed=4",
      "+test=extreme +seed=5",
      "+test=wide +seed=6",
      "+test=malformed +seed=7",
      "+test=backpressure +seed=8",
      "+test=bus +seed=9",
      "+test=resets +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=random_start +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lp/src/model/md_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/md_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 6386, VP8 Data Format and Decoding Guide"
    ]
  }
}
