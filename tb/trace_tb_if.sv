// Testbench signal bundle
`timescale 1ns/1ps

interface trace_tb_if;

  logic        clk;
  logic        rst_n;
  longint      cycle;

  // Clock and test-mode control: the clock stops low while clock_stop is
  // 1, reset_n takes rst_n low at once, also with the clock stopped, and the
  // scan pins go to the design as they are written
  bit          clock_stop;
  real         clock_period_ns;
  logic        reset_n;
  logic        scan_en;
  logic        test_mode;
  logic [39:0] scan_in;

  logic        trace_valid [4];
  logic [31:0] trace_pc [4];
  logic [31:0] trace_addr [4];
  logic [31:0] trace_data [4];
  logic [1:0]  trace_size [4];
  logic        trace_write [4];

  logic        hsel;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [13:0] haddr;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

endinterface
