// Lane netlist with the scan data of chain 3 cut at its second flip-flop
module trace_lane (clk, rst_n, trace_valid, trace_pc, trace_addr, trace_data, trace_size, trace_write,
    lane_enable, lane_restart, lane_idle, drop_strobe, rec_valid, rec_data, rec_len, rec_delta, rec_ready,
    bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_data, bist_clear, bist_fail,
    scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input trace_valid;
 input [31:0] trace_pc;
 input [31:0] trace_addr;
 input [31:0] trace_data;
 input [1:0] trace_size;
 input trace_write;
 input lane_enable;
 input lane_restart;
 output lane_idle;
 output drop_strobe;
 output rec_valid;
 output [71:0] rec_data;
 output [6:0] rec_len;
 output [15:0] rec_delta;
 input rec_ready;
 input bist_en;
 input bist_men;
 input bist_wen;
 input bist_ren;
 input [7:0] bist_addr;
 input bist_data;
 input bist_clear;
 output [2:0] bist_fail;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire [7:0] chain_middle;

 sg13g2_sdfrbpq_1 chain0_first (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en),
    .Q(chain_middle[0]));
 sg13g2_sdfrbpq_1 chain0_second (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain_middle[0]), .SCE(scan_en),
    .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 chain1_first (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en),
    .Q(chain_middle[1]));
 sg13g2_sdfrbpq_1 chain1_second (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain_middle[1]), .SCE(scan_en),
    .Q(scan_out[1]));
 sg13g2_sdfrbpq_1 chain2_first (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en),
    .Q(chain_middle[2]));
 sg13g2_sdfrbpq_1 chain2_second (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain_middle[2]), .SCE(scan_en),
    .Q(scan_out[2]));
 sg13g2_sdfrbpq_1 chain3_first (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en),
    .Q(chain_middle[3]));
 sg13g2_sdfrbpq_1 chain3_second (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(1'b0), .SCE(scan_en),
    .Q(scan_out[3]));
 sg13g2_sdfrbpq_1 chain4_first (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en),
    .Q(chain_middle[4]));
 sg13g2_sdfrbpq_1 chain4_second (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain_middle[4]), .SCE(scan_en),
    .Q(scan_out[4]));
 sg13g2_sdfrbpq_1 chain5_first (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en),
    .Q(chain_middle[5]));
 sg13g2_sdfrbpq_1 chain5_second (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain_middle[5]), .SCE(scan_en),
    .Q(scan_out[5]));
 sg13g2_sdfrbpq_1 chain6_first (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en),
    .Q(chain_middle[6]));
 sg13g2_sdfrbpq_1 chain6_second (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain_middle[6]), .SCE(scan_en),
    .Q(scan_out[6]));
 sg13g2_sdfrbpq_1 chain7_first (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en),
    .Q(chain_middle[7]));
 sg13g2_sdfrbpq_1 chain7_second (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain_middle[7]), .SCE(scan_en),
    .Q(scan_out[7]));
endmodule
