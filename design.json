{
  "top": "md_lane",
  "files": [
    "rtl/ahb_regs.v",
    "rtl/cfg_shadow.v",
    "rtl/clock_gate.v",
    "rtl/cost_acc.v",
    "rtl/delay_line.v",
    "rtl/fabric_reset_sync.v",
    "rtl/fwd_xform.v",
    "rtl/gated_delay.v",
    "rtl/intra_pred.v",
    "rtl/inv_xform.v",
    "rtl/md_lane.v",
    "rtl/mode_seq.v",
    "rtl/ms_port.v",
    "rtl/out_port.v",
    "rtl/quant.v",
    "rtl/quant_lane.v",
    "rtl/rate_est.v",
    "rtl/recon_path.v",
    "rtl/reset_gate.v",
    "rtl/reset_mux.v",
    "rtl/reset_sync.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/sync_cell.v",
    "rtl/valid_delay.v",
    "rtl/wht_forward.v",
    "rtl/wht_inverse.v",
    "rtl/y2_unit.v"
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
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/ahb_master.sv",
      "tb/md_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/md_model.py",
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
