// SRAM access monitor

// Count the operations of one macro at its pins
module sram_access_counter #(
  parameter string MACRO = "",
  parameter int    USE_DELAY = 2
) (
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [63:0] a_din,
  input  logic [63:0] a_bm,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        consume,
  input  logic        consume_uses,
  input  logic        consume_bypass,
  input  logic        write_tag
);

  longint enabled_cycles;
  longint bist_cycles;
  longint reads;
  longint writes;
  longint held_writes;
  longint unused_reads;
  longint bypassed_reads;
  longint unconsumed_reads;
  longint unmatched_consumes;
  longint tagged_writes;
  longint tagged_held_writes;

  logic [63:0]          shadow [256];
  logic [63:0]          known [256];
  logic [USE_DELAY:1]   read_age;

  // Select the port as the model does
  wire         clock = bist_en ? bist_clk : a_clk;
  wire         enable = bist_en ? bist_men : a_men;
  wire         write = bist_en ? bist_wen : a_wen;
  wire         read = bist_en ? bist_ren : a_ren;
  wire [7:0]   address = bist_en ? bist_addr : a_addr;
  wire [63:0]  data = bist_en ? bist_din : a_din;
  wire [63:0]  mask = bist_en ? bist_bm : a_bm;

  initial begin
    enabled_cycles = 0;
    bist_cycles = 0;
    reads = 0;
    writes = 0;
    held_writes = 0;
    unused_reads = 0;
    bypassed_reads = 0;
    unconsumed_reads = 0;
    unmatched_consumes = 0;
    tagged_writes = 0;
    tagged_held_writes = 0;
    read_age = '0;
    for (int word = 0; word < 256; word++) begin
      shadow[word] = '0;
      known[word] = '0;
    end
  end

  // Count operations and keep the shadow words
  // A write is held only if every bit it enables was written before with the same value.
  always @(posedge clock) begin
    if (enable) begin
      enabled_cycles++;
      if (bist_en) bist_cycles++;
      if (read) reads++;
      if (write) begin
        bit held;
        held = ((mask & ~known[address]) == '0) && (((data ^ shadow[address]) & mask) == '0);
        writes++;
        if (held) held_writes++;
        if (write_tag) begin
          tagged_writes++;
          if (held) tagged_held_writes++;
        end
        shadow[address] = (shadow[address] & ~mask) | (data & mask);
        known[address] = known[address] | mask;
      end
    end
  end

  // Pair each functional read with the edge that takes its data
  // The consumer samples USE_DELAY edges after the macro, so a consumer edge without a read
  // at that distance means the pairing is wrong and is counted apart.
  always @(posedge clock) begin
    if (consume) begin
      if (!read_age[USE_DELAY]) unmatched_consumes++;
      else if (!consume_uses) begin
        unused_reads++;
        if (consume_bypass) bypassed_reads++;
      end
    end else if (read_age[USE_DELAY]) begin
      unused_reads++;
      unconsumed_reads++;
    end
    read_age <= {read_age[USE_DELAY-1:1], !bist_en && a_men && a_ren};
  end

  // Name the macro by its path below the design top
  // The path of this counter is the testbench, the design, the units down to the monitor, the monitor and the counter.
  function automatic string macro_path(string path);
    string units[$];
    string result;
    int start;
    start = 0;
    for (int index = 0; index <= path.len(); index++) begin
      if (index == path.len() || path[index] == ".") begin
        units.push_back(path.substr(start, index - 1));
        start = index + 1;
      end
    end
    result = "";
    for (int level = 2; level < units.size() - 2; level++)
      result = {result, units[level], "."};
    return {result, MACRO};
  endfunction

  final begin
    $display("ACCESS %s,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d", macro_path($sformatf("%m")),
             enabled_cycles, reads, writes, held_writes, unused_reads, bypassed_reads, unconsumed_reads,
             unmatched_consumes, bist_cycles, tagged_writes, tagged_held_writes);
  end

endmodule

// Connect a counter to the pins of one macro instance
`define ACCESS_PINS(macro) \
    .a_clk     (macro.A_CLK), \
    .a_men     (macro.A_MEN), \
    .a_wen     (macro.A_WEN), \
    .a_ren     (macro.A_REN), \
    .a_addr    (macro.A_ADDR), \
    .a_din     (macro.A_DIN), \
    .a_bm      (macro.A_BM), \
    .bist_clk  (macro.A_BIST_CLK), \
    .bist_en   (macro.A_BIST_EN), \
    .bist_men  (macro.A_BIST_MEN), \
    .bist_wen  (macro.A_BIST_WEN), \
    .bist_ren  (macro.A_BIST_REN), \
    .bist_addr (macro.A_BIST_ADDR), \
    .bist_din  (macro.A_BIST_DIN), \
    .bist_bm   (macro.A_BIST_BM)

// Lane tables and their consumers
module lane_access_monitor (
  input logic clk,
  input logic phase,
  input logic stage3_valid,
  input logic stage5_valid,
  input logic hash_bypass,
  input logic hash_valid,
  input logic difference_valid,
  input logic candidate0_hit
);

  logic candidate0_taken;

  // Take a stride or history read when E4 loads, unless the bypass or an invalid entry wins
  wire hash_consume = !phase && stage3_valid;
  wire hash_uses = !hash_bypass && hash_valid;

  // Take a difference read when E6 loads
  wire difference_consume = !phase && stage5_valid;
  wire difference_uses = !u_value.difference_bypass && difference_valid;

  // Tag the difference write of an access whose candidate 0 hit
  always_ff @(posedge clk) begin
    if (difference_consume) candidate0_taken <= candidate0_hit;
  end

  sram_access_counter #(.MACRO("u_stride_sram")) stride_sram_counter (
    `ACCESS_PINS(u_stride_sram.u_macro),
    .consume        (hash_consume),
    .consume_uses   (hash_uses),
    .consume_bypass (hash_bypass),
    .write_tag      (1'b0)
  );

  sram_access_counter #(.MACRO("u_history_sram")) history_sram_counter (
    `ACCESS_PINS(u_history_sram.u_macro),
    .consume        (hash_consume),
    .consume_uses   (hash_uses),
    .consume_bypass (hash_bypass),
    .write_tag      (1'b0)
  );

  sram_access_counter #(.MACRO("u_difference_sram")) difference_sram_counter (
    `ACCESS_PINS(u_difference_sram.u_macro),
    .consume        (difference_consume),
    .consume_uses   (difference_uses),
    .consume_bypass (u_value.difference_bypass),
    .write_tag      (candidate0_taken)
  );

endmodule

// Buffer SRAMs and the read data phase
// A read is used when the data phase that follows selects a half of that SRAM's word. The data out
// register also feeds the memory test, which reads through the test port alone.
module buffer_access_monitor (
  input logic       read_ready,
  input logic [7:0] read_view
);

  sram_access_counter #(.MACRO("u_sram0")) sram0_counter (
    `ACCESS_PINS(u_sram0.u_macro),
    .consume        (read_ready && |read_view[1:0]),
    .consume_uses   (1'b1),
    .consume_bypass (1'b0),
    .write_tag      (1'b0)
  );

  sram_access_counter #(.MACRO("u_sram1")) sram1_counter (
    `ACCESS_PINS(u_sram1.u_macro),
    .consume        (read_ready && |read_view[3:2]),
    .consume_uses   (1'b1),
    .consume_bypass (1'b0),
    .write_tag      (1'b0)
  );

  sram_access_counter #(.MACRO("u_sram2")) sram2_counter (
    `ACCESS_PINS(u_sram2.u_macro),
    .consume        (read_ready && |read_view[5:4]),
    .consume_uses   (1'b1),
    .consume_bypass (1'b0),
    .write_tag      (1'b0)
  );

  sram_access_counter #(.MACRO("u_sram3")) sram3_counter (
    `ACCESS_PINS(u_sram3.u_macro),
    .consume        (read_ready && |read_view[7:6]),
    .consume_uses   (1'b1),
    .consume_bypass (1'b0),
    .write_tag      (1'b0)
  );

endmodule

bind trace_lane lane_access_monitor u_access_monitor (.*);
`undef ACCESS_PINS

bind trace_buffer buffer_access_monitor u_access_monitor (.*);
