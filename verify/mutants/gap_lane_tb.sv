// Lane behind a resync restart that waits through a long gap

`timescale 1ns/1ps

module gap_lane_tb;

  localparam int STALL_CYCLES = 70000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        trace_valid = 1'b0;
  logic [31:0] trace_pc = '0;
  logic [31:0] trace_addr = '0;
  logic [31:0] trace_data = '0;
  logic        lane_enable = 1'b0;
  logic        lane_restart = 1'b0;
  logic        rec_ready = 1'b0;
  logic        lane_idle;
  logic        drop_strobe;
  logic        rec_valid;
  logic [71:0] rec_data;
  logic [6:0]  rec_len;
  logic [15:0] rec_delta;
  logic [2:0]  bist_fail;
  logic [7:0]  scan_out;
  int          cycle = 0;
  int          records = 0;

  trace_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .trace_valid  (trace_valid),
    .trace_pc     (trace_pc),
    .trace_addr   (trace_addr),
    .trace_data   (trace_data),
    .trace_size   (2'd2),
    .trace_write  (1'b1),
    .lane_enable  (lane_enable),
    .lane_restart (lane_restart),
    .lane_idle    (lane_idle),
    .drop_strobe  (drop_strobe),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_len      (rec_len),
    .rec_delta    (rec_delta),
    .rec_ready    (rec_ready),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (8'd0),
    .bist_data    (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always #3.759 clk = !clk;

  // Count cycles and print every output the lane hands over
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rec_valid && rec_ready) begin
      $display("record %0d cycle %0d data %h len %0d delta %0d", records, cycle, rec_data, rec_len, rec_delta);
      records <= records + 1;
    end
  end

  // Offer records on consecutive cycles
  task automatic offer(int count);
    repeat (count) begin
      @(negedge clk);
      trace_valid = 1'b1;
      trace_pc = trace_pc + 32'h40;
      trace_addr = trace_addr + 32'h104;
      trace_data = trace_data + 32'h1001;
    end
    @(negedge clk);
    trace_valid = 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Enable the lane with its output held, and fill the FIFO
    @(negedge clk);
    lane_enable = 1'b1;
    $display("gap_lane: enabled at cycle %0d, output held", cycle);
    offer(40);

    // Hold the full FIFO past a gap of 65,536 cycles
    repeat (STALL_CYCLES) @(negedge clk);

    // Pulse the restart, then free the output with a record offered in every cycle
    $display("gap_lane: restart pulse at cycle %0d", cycle);
    lane_restart = 1'b1;
    @(negedge clk);
    lane_restart = 1'b0;
    repeat (4) @(negedge clk);
    $display("gap_lane: output freed at cycle %0d", cycle);
    rec_ready = 1'b1;
    offer(60);
    repeat (200) @(negedge clk);
    $display("gap_lane: done, %0d records read", records);
    $finish;
  end

endmodule
