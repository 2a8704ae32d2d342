{
  "top": "trace_compressor",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/lane/lane_bist.sv",
    "build/eco/src/rtl/lane/lane_input.sv",
    "build/eco/src/rtl/lane/record_encoder.sv",
    "build/eco/src/rtl/lane/stride_predictor.sv",
    "build/eco/src/rtl/lane/table_clear.sv",
    "build/eco/src/rtl/lane/value_predictor.sv",
    "build/eco/src/rtl/lane/trace_lane.sv",
    "build/eco/src/rtl/top/ahb_slave.sv",
    "build/eco/src/rtl/top/mbist_controller.sv",
    "build/eco/src/rtl/top/trace_buffer.sv",
    "build/eco/src/rtl/top/trace_merge.sv",
    "build/eco/src/rtl/top/trace_packer.sv",
    "build/eco/src/rtl/top/trace_compressor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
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
      "build/eco/src/tb/trace_tb_pkg.sv",
      "build/eco/src/tb/trace_model_pkg.sv",
      "build/eco/src/tb/trace_decoder_pkg.sv",
      "build/eco/src/tb/trace_tb_if.sv",
      "build/eco/src/tb/trace_bench_pkg.sv",
      "build/eco/src/tb/trace_compressor_tb.sv"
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
      "constraints/trace_compressor/func.sdc"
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