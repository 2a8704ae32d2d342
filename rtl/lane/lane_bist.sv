// Memory BIST port of a group of macros

module lane_bist #(
  parameter int MACROS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // commands from the controller
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  output logic [MACROS-1:0]      bist_fail,

  // test pins of each macro, and the data out register that its owner keeps
  output logic [MACROS-1:0]      macro_en,
  output logic [MACROS-1:0]      macro_men,
  output logic [MACROS-1:0]      macro_wen,
  output logic [MACROS-1:0]      macro_ren,
  output logic [MACROS-1:0][7:0] macro_addr,
  output logic [MACROS-1:0][63:0] macro_din,
  output logic [MACROS-1:0][63:0] macro_bm,
  input  logic [MACROS-1:0][63:0] macro_read
);

  logic       command_en;
  logic       command_men;
  logic       command_wen;
  logic       command_ren;
  logic [7:0] command_addr;
  logic       command_pattern;
  logic       clear;
  logic       read_issued;
  logic       read_returned;
  logic       pattern_issued;
  logic       pattern_returned;
  logic [63:0] checker_word;
  logic [63:0] expected_word;

  // Register the commands at the lane edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_en <= 1'b0;
      command_men <= 1'b0;
      command_wen <= 1'b0;
      command_ren <= 1'b0;
      command_addr <= '0;
      command_pattern <= 1'b0;
      clear <= 1'b0;
    end else begin
      command_en <= bist_en;
      command_men <= bist_men;
      command_wen <= bist_wen;
      command_ren <= bist_ren;
      command_addr <= bist_addr;
      command_pattern <= bist_data ^ bist_addr[0];
      clear <= bist_clear;
    end
  end

  // Expand the logical value to a checkerboard, inverted on odd bits
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_checker
    assign checker_word[bit_index] = (bit_index % 2 == 1) ? !command_pattern : command_pattern;
    assign expected_word[bit_index] = (bit_index % 2 == 1) ? !pattern_returned : pattern_returned;
  end

  // Drive the same command on every macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_pins
    assign macro_en[macro] = command_en;
    assign macro_men[macro] = command_men;
    assign macro_wen[macro] = command_wen;
    assign macro_ren[macro] = command_ren;
    assign macro_addr[macro] = command_addr;
    assign macro_din[macro] = checker_word;
    assign macro_bm[macro] = '1;
  end

  // Follow each read to its data out register and compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      pattern_issued <= 1'b0;
      pattern_returned <= 1'b0;
    end else begin
      read_issued <= command_en & command_men & command_ren;
      read_returned <= read_issued;
      pattern_issued <= command_pattern;
      pattern_returned <= pattern_issued;
    end
  end

  // Keep a failing read until the controller clears the flags
  // The owner's data out register loads at the edge after each read, so it holds the data of a read at edge n throughout cycle n + 1.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_compare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail[macro] <= 1'b0;
      end else if (clear) begin
        bist_fail[macro] <= 1'b0;
      end else if (read_returned & (macro_read[macro] != expected_word)) begin
        bist_fail[macro] <= 1'b1;
      end
    end
  end

endmodule
