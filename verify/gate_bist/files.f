tb/trace_tb_pkg.sv
tb/trace_model_pkg.sv
tb/trace_decoder_pkg.sv
tb/trace_tb_if.sv
tb/trace_bench_pkg.sv
tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
tb/sg13g2_slgcp_1.sv
verify/gate_bist/gate_bist_tb.sv
