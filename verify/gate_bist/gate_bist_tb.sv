// Gate-level memory BIST testbench
`timescale 1ns/1ps

module gate_bist_tb;

  import trace_tb_pkg::*;
  import trace_bench_pkg::*;

  localparam int CYCLE_LIMIT = 6000;
  localparam int POLL_LIMIT = 8000;

  real         period_ns;
  trace_bench  bench;
  logic [39:0] scan_out;

  logic        rst_n;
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
    .rst_n        (rst_n),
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (40'h0),
    .scan_out     (scan_out)
  );

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.518;
    bus.clk = 0;
    forever begin
      #(period_ns / 2.0);
      bus.clk = ~bus.clk;
    end
  end

  // Copy the bench's inputs to the design
  // The inputs reach the netlist an eighth of a period after the falling
  // edge, as in the RTL testbench, so that both see the same bus timing.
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
  always @(posedge bus.clk or negedge rst_n) begin
    if (!rst_n)
      bus.cycle <= -1;
    else
      bus.cycle <= bus.cycle + 1;
  end

  // Stop a run that hangs
  initial begin
    #1;
    wait (period_ns > 0.0);
    #(period_ns * (POLL_LIMIT + 2000));
    fail($sformatf("watchdog: still running after %0d cycles", POLL_LIMIT + 2000));
    $display("GATE BIST FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // Catch unknown read data
  // The bench's bus tasks return two-state words, in which an unknown fail
  // flag would read as a pass, so read data is checked here as it is sampled.
  logic read_pending;

  always @(posedge bus.clk)
    if (bus.hreadyout !== 1'b0)
      read_pending <= hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b0;

  always @(negedge bus.clk) begin
    #(period_ns / 4.0);
    if (read_pending === 1'b1 && bus.hreadyout === 1'b1 && $isunknown(bus.hrdata))
      fail($sformatf("gate bist: read data %h has unknown bits in cycle %0d", bus.hrdata, bus.cycle));
  end

  // Name the macros in flag order
  string flag_names [16];
  string macro_paths [16];

  function automatic void name_flags();
    for (int lane = 0; lane < 4; lane++) begin
      flag_names[3 * lane] = $sformatf("u_lane%0d.u_stride_sram.u_macro", lane);
      flag_names[3 * lane + 1] = $sformatf("u_lane%0d.u_history_sram.u_macro", lane);
      flag_names[3 * lane + 2] = $sformatf("u_lane%0d.u_difference_sram.u_macro", lane);
    end
    for (int buffer = 0; buffer < 4; buffer++)
      flag_names[12 + buffer] = $sformatf("u_buffer.u_sram%0d.u_macro", buffer);
  endfunction

  // Count the macro models that a name matches
  function automatic int count_models(string macro);
    int hits;
    hits = 0;
    foreach (macro_guard_checks[name])
      if (name_ends_with(name, macro))
        hits++;
    return hits;
  endfunction

  // Find each flag's macro among the models that registered
  function automatic int find_macros();
    int found;
    int hits;
    found = 0;
    for (int flag = 0; flag < 16; flag++) begin
      hits = count_models(flag_names[flag]);
      macro_paths[flag] = "";
      foreach (macro_guard_checks[name])
        if (name_ends_with(name, flag_names[flag]))
          macro_paths[flag] = name;
      check(hits == 1, $sformatf("gate bist: %0d macro models match %s", hits, flag_names[flag]));
      if (hits == 1)
        found++;
    end
    check(macro_guard_checks.num() == 16, $sformatf("gate bist: %0d macro models in the netlist", macro_guard_checks.num()));
    return found;
  endfunction

  // Run the march and report
  initial begin
    string     fault_macro;
    int        fault_word;
    int        fault_bit;
    int        fault_value;
    bit [31:0] status;
    bit [31:0] counted;
    longint    start;
    longint    cycles_seen;
    longint    next_report;
    int        found;
    int        failed_macros;
    int        whole_marches;

    checks_armed = 0;
    bus.rst_n = 0;
    rst_n = 0;
    bus.cycle = -1;
    name_flags();
    #0.1;
    bench = new(bus, period_ns);
    $display("gate bist: clock period %0.3f ns", period_ns);
    fork
      bench.drive_traces();
    join_none

    // Reset the design
    bench.apply_reset();
    @(negedge bus.clk);
    bench.note("gate bist: reset released");
    found = find_macros();
    bench.note($sformatf("gate bist: %0d of 16 macros found", found));

    // Inject the fault of a bad case
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      if (!$value$plusargs("fault_word=%d", fault_word))
        fault_word = 0;
      if (!$value$plusargs("fault_bit=%d", fault_bit))
        fault_bit = 0;
      if (!$value$plusargs("fault_value=%d", fault_value))
        fault_value = 0;
      inject_fault(fault_macro, fault_word, fault_bit, fault_value[0]);
      check(count_models(fault_macro) == 1, $sformatf("gate bist: %0d macro models match the fault's %s",
                                                      count_models(fault_macro), fault_macro));
      bench.note($sformatf("gate bist: bit %0d of word %0d stuck at %0d in %s", fault_bit, fault_word,
                           fault_value[0], fault_macro));
    end

    // Wait for idle lanes and an empty packer
    bench.wait_idle(4'b1111, 500, "gate bist");

    // Start the march
    bench.reg_write(BIST_CTRL, 1, start);
    bench.note("gate bist: start written");
    bench.reg_read(BIST_STATUS, status);
    check(status[18] && !status[17], $sformatf("gate bist: BIST_STATUS %h after the start", status));

    // Poll for done
    next_report = start + 1000;
    forever begin
      bench.reg_read(BIST_STATUS, status);
      if (status[16] === 1'b1)
        break;
      if (bus.cycle - start >= POLL_LIMIT) begin
        fail($sformatf("gate bist: no done after %0d cycles (BIST_STATUS %h)", POLL_LIMIT, status));
        break;
      end
      if (bus.cycle >= next_report) begin
        bench.note($sformatf("gate bist: running, BIST_STATUS %h", status));
        next_report += 1000;
      end
    end
    cycles_seen = bus.cycle - start;
    bench.note($sformatf("gate bist: done seen %0d cycles after the start", cycles_seen));

    // Read the cycle count and the flags
    bench.reg_read(BIST_CYCLES, counted);
    bench.reg_read(BIST_STATUS, status);
    check(status[16] && !status[17] && !status[18], $sformatf("gate bist: BIST_STATUS %h after done", status));
    check(counted <= cycles_seen, $sformatf("gate bist: BIST_CYCLES %0d, done seen after %0d cycles", counted, cycles_seen));
    bench.wait_bist_released("gate bist");

    // Check that every macro saw one whole march
    whole_marches = 0;
    foreach (macro_marches[name])
      if (macro_marches[name] == 1 && macro_guard_checks[name] >= 2)
        whole_marches++;
      else
        fail($sformatf("gate bist: %s saw %0d whole marches and %0d guard rule checks", name,
                       macro_marches[name], macro_guard_checks[name]));

    // Report one line a macro
    failed_macros = 0;
    for (int flag = 0; flag < 16; flag++) begin
      if (status[flag] !== 1'b0)
        failed_macros++;
      $display("%s flag %0d %s", status[flag] === 1'b0 ? "PASS" : "FAIL", flag,
               macro_paths[flag] == "" ? flag_names[flag] : macro_paths[flag]);
    end
    check(failed_macros == 0, $sformatf("gate bist: %0d macros failed the march", failed_macros));
    check(counted < CYCLE_LIMIT && cycles_seen < CYCLE_LIMIT,
          $sformatf("gate bist: march took %0d cycles, limit %0d", counted, CYCLE_LIMIT));
    $display("%s bist_cycles %0d", counted < CYCLE_LIMIT ? "PASS" : "FAIL", counted);
    $display("%s done_seen_cycles %0d", cycles_seen < CYCLE_LIMIT ? "PASS" : "FAIL", cycles_seen);
    $display("%s whole_marches %0d", whole_marches == 16 ? "PASS" : "FAIL", whole_marches);

    if (errors == 0) begin
      $display("GATE BIST PASS");
      $finish;
    end else begin
      $display("GATE BIST FAIL: %0d errors", errors);
      $fatal(1, "gate bist failed");
    end
  end

endmodule
