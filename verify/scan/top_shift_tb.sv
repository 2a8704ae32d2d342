// Top scan shift testbench
`timescale 1ns/1ps

module top_shift_tb;

  localparam int CHAINS = 40;
  localparam real PERIOD_NS = 40.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern;
  int                cycles;
  int unsigned       seed;

  trace_compressor dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .trace0_valid (1'b0),
    .trace0_pc    (32'h0),
    .trace0_addr  (32'h0),
    .trace0_data  (32'h0),
    .trace0_size  (2'b00),
    .trace0_write (1'b0),
    .trace1_valid (1'b0),
    .trace1_pc    (32'h0),
    .trace1_addr  (32'h0),
    .trace1_data  (32'h0),
    .trace1_size  (2'b00),
    .trace1_write (1'b0),
    .trace2_valid (1'b0),
    .trace2_pc    (32'h0),
    .trace2_addr  (32'h0),
    .trace2_data  (32'h0),
    .trace2_size  (2'b00),
    .trace2_write (1'b0),
    .trace3_valid (1'b0),
    .trace3_pc    (32'h0),
    .trace3_addr  (32'h0),
    .trace3_data  (32'h0),
    .trace3_size  (2'b00),
    .trace3_write (1'b0),
    .hsel         (1'b0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'b010),
    .haddr        (14'h0),
    .hwdata       (32'h0),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .irq          (),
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
      pattern = {$urandom, $urandom};
      scan_in = pattern;
      @(posedge clk);
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, pattern, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
