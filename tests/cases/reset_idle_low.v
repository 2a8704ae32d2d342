// Lane with lane_idle stuck at 0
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

 sg13g2_tielo idle_tie (.L_LO(lane_idle));
 sg13g2_tielo strobe_tie (.L_LO(drop_strobe));
 sg13g2_tielo valid_tie (.L_LO(rec_valid));
 sg13g2_tielo fail0_tie (.L_LO(bist_fail[0]));
 sg13g2_tielo fail1_tie (.L_LO(bist_fail[1]));
 sg13g2_tielo fail2_tie (.L_LO(bist_fail[2]));
endmodule
