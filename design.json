{
  "top": "achillea_fme",
  "files": [
    "rtl/fme_pkg.sv",
    "rtl/fme_ahb_reset.sv",
    "rtl/fme_candidate.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_coef.sv",
    "rtl/fme_cost.sv",
    "rtl/fme_ctrl.sv",
    "rtl/fme_ctrl_ahb.sv",
    "rtl/fme_ctrl_table.sv",
    "rtl/fme_desc_queue.sv",
    "rtl/fme_filter.sv",
    "rtl/fme_lane.sv",
    "rtl/fme_minimum.sv",
    "rtl/fme_original.sv",
    "rtl/fme_rate.sv",
    "rtl/fme_reset_sync.sv",
    "rtl/fme_result_queue.sv",
    "rtl/fme_rf_64x64.sv",
    "rtl/fme_satd.sv",
    "rtl/fme_seq.sv",
    "rtl/fme_seq_context.sv",
    "rtl/fme_seq_delay.sv",
    "rtl/fme_seq_horizontal.sv",
    "rtl/fme_seq_vertical.sv",
    "rtl/fme_skid.sv",
    "rtl/fme_sram_128x64.sv",
    "rtl/fme_sram_256x64.sv",
    "rtl/fme_sync.sv",
    "rtl/fme_window.sv",
    "rtl/achillea_fme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "achillea_fme_tb",
    "files": [
      "model/fme_model.sv",
      "tests/cases/fme_model_cases.sv",
      "tb/fme_stream_source.sv",
      "tb/fme_ahb_master.sv",
      "tb/fme_ahb_checker.sv",
      "tb/fme_bench_trace.sv",
      "tb/achillea_fme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sizes +seed=2",
      "+test=large +seed=12",
      "+test=edges +seed=3",
      "+test=stream +seed=4",
      "+test=stream +seed=5",
      "+test=registers +seed=6",
      "+test=race +seed=7",
      "+test=clk_reset +seed=8",
      "+test=bus_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=scan_mode +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fme_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/achillea_fme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
