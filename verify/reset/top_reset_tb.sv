// Top reset testbench
`timescale 1ns/1ps

module top_reset_tb;

  localparam real PERIOD_NS = 7.518;

  logic        clk;
  logic        rst_n;
  logic        hsel;
  logic [1:0]  htrans;
  logic [13:0] haddr;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [39:0] scan_out;
  int          reset_cycles;
  int          cycles;

  trace_compressor dut (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .hsel         (hsel),
    .htrans       (htrans),
    .hwrite       (1'b0),
    .hsize        (3'b010),
    .haddr        (haddr),
    .hwdata       (32'h0),
    .hready       (1'b1),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (40'h0),
    .scan_out     (scan_out)
  );

  // Run the functional clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // Print every output, and the control outputs of each lane
  task automatic sample(string phase, int cycle);
    $display("RESET %s %0d hreadyout=%b hresp=%b irq=%b hrdata=%b scan_out=%b %s %s %s %s",
             phase, cycle, hreadyout, hresp, irq, hrdata, scan_out,
             lane_outputs(0, dut.u_lane0.lane_idle, dut.u_lane0.drop_strobe, dut.u_lane0.rec_valid, dut.u_lane0.bist_fail),
             lane_outputs(1, dut.u_lane1.lane_idle, dut.u_lane1.drop_strobe, dut.u_lane1.rec_valid, dut.u_lane1.bist_fail),
             lane_outputs(2, dut.u_lane2.lane_idle, dut.u_lane2.drop_strobe, dut.u_lane2.rec_valid, dut.u_lane2.bist_fail),
             lane_outputs(3, dut.u_lane3.lane_idle, dut.u_lane3.drop_strobe, dut.u_lane3.rec_valid, dut.u_lane3.bist_fail));
  endtask

  function automatic string lane_outputs(int lane, logic idle, logic strobe, logic valid, logic [2:0] fail);
    return $sformatf("u_lane%0d.lane_idle=%b u_lane%0d.drop_strobe=%b u_lane%0d.rec_valid=%b u_lane%0d.bist_fail=%b",
                     lane, idle, lane, strobe, lane, valid, lane, fail);
  endfunction

  // Read a register in one transfer, and print the data phase at its falling edge
  task automatic read_register(string name, logic [13:0] address);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 14'h0;
    $display("READ %s hreadyout=%b hresp=%b hrdata=%b", name, hreadyout, hresp, hrdata);
    @(negedge clk);
  endtask

  // Hold reset with the clock running, then release it at a falling edge
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 16;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 14'h0;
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

    // Read the interrupt registers, whose bits irq can hide while the others are 0
    read_register("IRQ_ENABLE", 14'h2018);
    read_register("IRQ_STATUS", 14'h201C);
    $display("RESET DONE");
    $finish;
  end

endmodule
