// Top behind a resync restart that meets a long gap

`timescale 1ns/1ps

module gap_top_tb;

  localparam logic [13:0] CTRL = 14'h2000;
  localparam logic [13:0] STATUS = 14'h2004;
  localparam logic [13:0] WR_PTR = 14'h2008;
  localparam logic [13:0] RD_PTR = 14'h200C;
  localparam logic [13:0] SYNC = 14'h2010;
  localparam logic [13:0] DROP0 = 14'h2030;
  localparam int STALL_CYCLES = 70000;

  // The packer stops at word 1,144, eight words short of segment 9.
  localparam logic [10:0] READ_POINTER = 11'd120;
  localparam logic [10:0] STOP_WORD = 11'd1144;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       trace_valid = '0;
  logic [3:0][31:0] trace_pc = '0;
  logic [3:0][31:0] trace_addr = '0;
  logic [3:0][31:0] trace_data = '0;
  logic             hsel = 1'b0;
  logic [1:0]       htrans = 2'd0;
  logic             hwrite = 1'b0;
  logic [13:0]      haddr = '0;
  logic [31:0]      hwdata = '0;
  logic [31:0]      hrdata;
  logic             hreadyout;
  logic             hresp;
  logic             irq;
  logic [39:0]      scan_out;
  int               cycle = 0;

  trace_compressor dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .trace0_valid (trace_valid[0]),
    .trace0_pc    (trace_pc[0]),
    .trace0_addr  (trace_addr[0]),
    .trace0_data  (trace_data[0]),
    .trace0_size  (2'd2),
    .trace0_write (1'b1),
    .trace1_valid (trace_valid[1]),
    .trace1_pc    (trace_pc[1]),
    .trace1_addr  (trace_addr[1]),
    .trace1_data  (trace_data[1]),
    .trace1_size  (2'd2),
    .trace1_write (1'b1),
    .trace2_valid (trace_valid[2]),
    .trace2_pc    (trace_pc[2]),
    .trace2_addr  (trace_addr[2]),
    .trace2_data  (trace_data[2]),
    .trace2_size  (2'd2),
    .trace2_write (1'b1),
    .trace3_valid (trace_valid[3]),
    .trace3_pc    (trace_pc[3]),
    .trace3_addr  (trace_addr[3]),
    .trace3_data  (trace_data[3]),
    .trace3_size  (2'd2),
    .trace3_write (1'b1),
    .hsel         (hsel),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'd2),
    .haddr        (haddr),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (40'd0),
    .scan_out     (scan_out)
  );

  always #3.759 clk = !clk;

  // Count cycles from edge 0
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  task automatic fail(string message);
    $display("gap_top: FAIL %s", message);
    $finish;
  endtask

  // Run one AHB-Lite transfer, the only slave on its bus
  task automatic bus(input logic write, input logic [13:0] address, input logic [31:0] data,
                     output logic [31:0] read_value);
    @(negedge clk);
    hsel = 1'b1;
    htrans = 2'd2;
    hwrite = write;
    haddr = address;
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'd0;
    hwdata = data;
    while (!hreadyout) begin
      @(negedge clk);
    end
    if (hresp) begin
      fail($sformatf("ERROR response at 0x%h", address));
    end
    read_value = hrdata;
  endtask

  task automatic bus_write(logic [13:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bus(1'b1, address, data, ignored);
  endtask

  task automatic bus_read(logic [13:0] address, output logic [31:0] data);
    bus(1'b0, address, 32'd0, data);
  endtask

  // Present a record whose address and value miss the lane's predictors
  task automatic present(int lane);
    trace_valid[lane] = 1'b1;
    trace_pc[lane] = 32'h1000 + 32'(lane) * 32'h100;
    trace_addr[lane] = trace_addr[lane] * 32'd1103515245 + 32'd12345 + 32'(lane);
    trace_data[lane] = trace_data[lane] * 32'd69069 + 32'd1 + 32'(cycle);
  endtask

  // Present records from a lane every other cycle
  task automatic offer(int lane, int count);
    repeat (count) begin
      @(negedge clk);
      present(lane);
      @(negedge clk);
      trace_valid[lane] = 1'b0;
    end
  endtask

  logic [31:0] value;
  logic [31:0] low;
  logic [31:0] high;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Trace lanes 0 and 1 in queue mode, and read past word 120
    bus_write(CTRL, 32'h03);
    offer(0, 200);
    bus_read(WR_PTR, value);
    if (value[10:0] <= READ_POINTER) begin
      fail($sformatf("WR_PTR 0x%h has not passed word %0d", value, READ_POINTER));
    end
    bus_write(RD_PTR, 32'(READ_POINTER));
    $display("gap_top: RD_PTR set to %0d at cycle %0d", READ_POINTER, cycle);

    // Fill the buffer and the staging ring from lane 0 until the packer stops
    offer(0, 1200);
    bus_read(WR_PTR, value);
    if (value != 32'(STOP_WORD)) begin
      fail($sformatf("WR_PTR 0x%h, not stopped at word %0d", value, STOP_WORD));
    end
    bus_read(STATUS, value);
    if (!value[5]) begin
      fail($sformatf("STATUS 0x%h shows no full buffer", value));
    end
    $display("gap_top: packer stopped at word %0d at cycle %0d", STOP_WORD, cycle);

    // Fill lane 1's FIFO behind the stopped packer, then leave the lane idle
    offer(1, 40);
    $display("gap_top: lane 1 idle from cycle %0d with its FIFO full", cycle);

    // Hold the full FIFO past a gap of 65,536 cycles
    repeat (STALL_CYCLES) @(negedge clk);

    // Offer a record in every cycle on lane 1 and let the packer wrap
    fork
      begin
        repeat (40) begin
          @(negedge clk);
          present(1);
        end
        @(negedge clk);
        trace_valid[1] = 1'b0;
      end
      begin
        repeat (4) @(negedge clk);
        $display("gap_top: CTRL.wrap set at cycle %0d", cycle);
        bus_write(CTRL, 32'h23);
      end
    join

    // Let both lanes drain, then read the registers and every buffer word
    repeat (2000) @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      bus_read(DROP0 + 14'(4 * lane), value);
      $display("register DROP%0d %h", lane, value);
    end
    bus_read(WR_PTR, value);
    $display("register WR_PTR %h", value);
    bus_read(RD_PTR, value);
    $display("register RD_PTR %h", value);
    bus_read(SYNC, value);
    $display("register SYNC %h", value);
    for (int word = 0; word < 1024; word++) begin
      bus_read(14'(8 * word), low);
      bus_read(14'(8 * word + 4), high);
      $display("word %0d %h%h", word, high, low);
    end
    $display("gap_top: done at cycle %0d", cycle);
    $finish;
  end

endmodule
