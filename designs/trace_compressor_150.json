{
  "top": "trace_compressor",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/record_encoder.sv",
    "rtl/lane/stride_predictor.sv",
    "rtl/lane/table_clear.sv",
    "rtl/lane/value_predictor.sv",
    "rtl/lane/trace_lane.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/mbist_controller.sv",
    "rtl/top/trace_buffer.sv",
    "rtl/top/trace_merge.sv",
    "rtl/top/trace_packer.sv",
    "rtl/top/trace_compressor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trace_compressor_tb",
    "files": [
      "tb/trace_tb_pkg.sv",
      "tb/trace_model_pkg.sv",
      "tb/trace_decoder_pkg.sv",
      "tb/trace_tb_if.sv",
      "tb/trace_bench_pkg.sv",
      "tb/trace_compressor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=bist_fault",
      "+test=reset",
      "+test=offsets",
      "+test=drain",
      "+test=overload",
      "+test=enable",
      "+test=timing",
      "+test=contention",
      "+test=flush"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/trace_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "trace_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trace_compressor/func_150.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
