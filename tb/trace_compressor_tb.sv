// Trace compressor testbench
`timescale 1ns/1ps

module trace_compressor_tb;

  import trace_tb_pkg::*;
  import trace_bench_pkg::*;

  real        period_ns;
  string      test_name;
  int         seed;
  trace_bench bench;
  logic [39:0] scan_out;

  logic        rst_n;
  logic        design_rst_n;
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

  trace_tb_if bus ();

  trace_compressor dut (
    .clk          (bus.clk),
    .rst_n        (design_rst_n),
    .trace0_valid (trace_valid[0]),
    .trace0_pc    (trace_pc[0]),
    .trace0_addr  (trace_addr[0]),
    .trace0_data  (trace_data[0]),
    .trace0_size  (trace_size[0]),
    .trace0_write (trace_write[0]),
    .trace1_valid (trace_valid[1]),
    .trace1_pc    (trace_pc[1]),
    .trace1_addr  (trace_addr[1]),
    .trace1_data  (trace_data[1]),
    .trace1_size  (trace_size[1]),
    .trace1_write (trace_write[1]),
    .trace2_valid (trace_valid[2]),
    .trace2_pc    (trace_pc[2]),
    .trace2_addr  (trace_addr[2]),
    .trace2_data  (trace_data[2]),
    .trace2_size  (trace_size[2]),
    .trace2_write (trace_write[2]),
    .trace3_valid (trace_valid[3]),
    .trace3_pc    (trace_pc[3]),
    .trace3_addr  (trace_addr[3]),
    .trace3_data  (trace_data[3]),
    .trace3_size  (trace_size[3]),
    .trace3_write (trace_write[3]),
    .hsel         (hsel),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .haddr        (haddr),
    .hwdata       (hwdata),
    .hready       (bus.hreadyout),
    .hrdata       (bus.hrdata),
    .hreadyout    (bus.hreadyout),
    .hresp        (bus.hresp),
    .irq          (bus.irq),
    .scan_en      (bus.scan_en),
    .test_mode    (bus.test_mode),
    .scan_in      (bus.scan_in),
    .scan_out     (scan_out)
  );

  // Generate the clock, which a run may stop low or give another period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.518;
    bus.clock_period_ns = period_ns;
    bus.clk = 0;
    forever begin
      #(bus.clock_period_ns / 2.0);
      if (bus.clk || !bus.clock_stop)
        bus.clk = ~bus.clk;
    end
  end

  // Reset the design from the bench's copied rst_n or at once from reset_n
  assign design_rst_n = rst_n & bus.reset_n;

  // Copy the bench's inputs to the design
  // The class writes its inputs through the virtual interface at the falling
  // edge, and they reach the design from this process an eighth of a period
  // later. Verilator did not always wake the design's combinational logic on
  // a write through a virtual interface, but it does on a module assignment.
  initial begin
    forever begin
      @(negedge bus.clk);
      #(period_ns / 8.0);
      rst_n = bus.rst_n;
      trace_valid = bus.trace_valid;
      trace_pc = bus.trace_pc;
      trace_addr = bus.trace_addr;
      trace_data = bus.trace_data;
      trace_size = bus.trace_size;
      trace_write = bus.trace_write;
      hsel = bus.hsel;
      htrans = bus.htrans;
      hwrite = bus.hwrite;
      hsize = bus.hsize;
      haddr = bus.haddr;
      hwdata = bus.hwdata;
    end
  end

  // Count cycles from edge 0
  always @(posedge bus.clk or negedge design_rst_n) begin
    if (!design_rst_n)
      bus.cycle <= -1;
    else
      bus.cycle <= bus.cycle + 1;
  end

  // Stop a run that hangs
  initial begin
    #1;
    wait (bench != null && bench.watchdog_cycles > 0);
    #(period_ns * bench.watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, bench.watchdog_cycles));
    $fatal(1, "watchdog");
  end

  // Select and run one test
  initial begin
    checks_armed = 0;
    bus.clock_stop = 0;
    bus.reset_n = 1;
    bus.scan_en = 0;
    bus.test_mode = 0;
    bus.scan_in = '0;
    bus.rst_n = 0;
    rst_n = 0;
    bus.cycle = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    $display("run %s, seed %0d", test_name, seed);
    #0.1;
    bench = new(bus, period_ns);
    fork
      bench.drive_traces();
    join_none
    bench.run(test_name);

    $display("FIGURE cycles %0d", bus.cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "run %s failed", test_name);
    end
  end

endmodule
