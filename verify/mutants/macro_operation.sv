// SRAM macro reduced to the operation it performs

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic        enable;
  logic        write;
  logic        read;
  logic [7:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic        unused_delay;

  // Select the port, as the macro does with A_BIST_EN
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = enable & (A_BIST_EN ? A_BIST_WEN : A_WEN);
  assign read = enable & (A_BIST_EN ? A_BIST_REN : A_REN);

  // Pass on the pins that the operation reads, and 0 in place of the others
  assign address = (write | read) ? (A_BIST_EN ? A_BIST_ADDR : A_ADDR) : 8'd0;
  assign data = write ? (A_BIST_EN ? A_BIST_DIN : A_DIN) : 64'd0;
  assign mask = write ? (A_BIST_EN ? A_BIST_BM : A_BM) : 64'd0;
  assign unused_delay = A_DLY;

  // The checker compares the pins of a black box in every cycle, so only the operation reaches the box.
  // The macro reads its address only in an operation, and its data and mask only in a write.
  macro_operation u_operation (
    .clk       (A_CLK),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .write     (write),
    .read      (read),
    .address   (address),
    .data      (data),
    .mask      (mask),
    .data_out  (A_DOUT)
  );

endmodule

// Black box for the proofs
module macro_operation (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [63:0] data,
  input  logic [63:0] mask,
  output logic [63:0] data_out
);
endmodule
