// Lane reset testbench
`timescale 1ns/1ps

module lane_reset_tb;

  localparam real PERIOD_NS = 7.518;

  logic        clk;
  logic        rst_n;
  logic        lane_idle;
  logic        drop_strobe;
  logic        rec_valid;
  logic [71:0] rec_data;
  logic [6:0]  rec_len;
  logic [15:0] rec_delta;
  logic [2:0]  bist_fail;
  logic [7:0]  scan_out;
  int          reset_cycles;
  int          cycles;

  trace_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .trace_valid  (1'b0),
    .trace_pc     (32'h0),
    .trace_addr   (32'h0),
    .trace_data   (32'h0),
    .trace_size   (2'b00),
    .trace_write  (1'b0),
    .lane_enable  (1'b0),
    .lane_restart (1'b0),
    .lane_idle    (lane_idle),
    .drop_strobe  (drop_strobe),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_len      (rec_len),
    .rec_delta    (rec_delta),
    .rec_ready    (1'b1),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (8'h0),
    .bist_data    (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h0),
    .scan_out     (scan_out)
  );

  // Run the functional clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // Print every output
  task automatic sample(string phase, int cycle);
    $display("RESET %s %0d lane_idle=%b drop_strobe=%b rec_valid=%b bist_fail=%b rec_data=%b rec_len=%b rec_delta=%b scan_out=%b",
             phase, cycle, lane_idle, drop_strobe, rec_valid, bist_fail, rec_data, rec_len, rec_delta, scan_out);
  endtask

  // Hold reset with the clock running, then release it at a falling edge
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 16;
    rst_n = 1'b0;
    $display("RESET START reset_cycles %0d cycles %0d", reset_cycles, cycles);
    for (int edge_count = 1; edge_count <= reset_cycles; edge_count++) begin
      @(negedge clk);
      sample("held", edge_count);
    end
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sample("after", cycle);
    end
    $display("RESET DONE");
    $finish;
  end

endmodule
