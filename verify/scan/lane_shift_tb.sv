// Lane scan shift testbench
`timescale 1ns/1ps

module lane_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern;
  int                cycles;
  int unsigned       seed;

  trace_lane dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .trace_valid  (1'b0),
    .trace_pc     (32'h0),
    .trace_addr   (32'h0),
    .trace_data   (32'h0),
    .trace_size   (2'b00),
    .trace_write  (1'b0),
    .lane_enable  (1'b0),
    .lane_restart (1'b0),
    .lane_idle    (),
    .drop_strobe  (),
    .rec_valid    (),
    .rec_data     (),
    .rec_len      (),
    .rec_delta    (),
    .rec_ready    (1'b1),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (8'h0),
    .bist_data    (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run the shift clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // Shift a random pattern through every chain
  // The flip-flops start unknown and reset stays released, so a cell that
  // does not shift keeps its X and shows up at scan_out.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1200;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("SHIFT START chains %0d cycles %0d", CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern = CHAINS'($urandom);
      scan_in = pattern;
      @(posedge clk);
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, pattern, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
