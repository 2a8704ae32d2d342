// Stride predictor

module stride_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        phase,

  // issue slot and issued record access
  input  logic        issue_record,
  input  logic [7:0]  front_index,
  input  logic        access_valid,
  input  logic [7:0]  access_index,
  input  logic [31:0] access_address,

  // table validity
  input  logic        hash_valid,
  input  logic        hash_epoch,
  output logic        hash_set,
  output logic [7:0]  hash_set_index,
  output logic        hash_set_epoch,

  // stride and value history macros, which share one schedule
  output logic        table_men,
  output logic        table_wen,
  output logic        table_ren,
  output logic [7:0]  table_addr,
  output logic [63:0] stride_din,
  input  logic [63:0] stride_dout,
  output logic [63:0] stride_entry_read,
  input  logic        stride_test_en,
  input  logic        stride_test_read,

  // pipeline towards the value predictor and the encoder
  output logic        stage3_valid,
  output logic        stage4_valid,
  output logic        hash_bypass,
  output logic [31:0] stage3_address,
  output logic        stride0_hit,
  output logic        stride1_hit
);

  logic [7:0]  stage3_index;
  logic        stage4_epoch;
  logic [63:0] stride_entry_new;
  logic        stage3_clock;
  logic        stage4_clock;
  logic        stride_read;
  logic        stride_read_taken;
  logic        stride_read_clock;

  logic [63:0] stride_entry;
  logic [31:0] last_address;
  logic [15:0] stride0;
  logic [15:0] stride1;
  logic [31:0] address_delta;
  logic        stride0_match;
  logic        stride1_match;
  logic        delta_fits;
  logic [15:0] stride0_next;
  logic [15:0] stride1_next;

  // Drive the shared table port from registers, reads on even edges and writes on odd edges
  // Each register loads what the port needs in the next cycle, so that the issue phase, whose fan-out is large, stays off the macro pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_men <= 1'b0;
      table_wen <= 1'b0;
      table_ren <= 1'b0;
    end else begin
      table_men <= phase ? issue_record : stage3_valid;
      table_wen <= !phase & stage3_valid;
      table_ren <= phase & issue_record;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= phase ? front_index : stage3_index;
  end

  assign stride_din = stride_entry_new;

  // Mark valid the entry written by an access of the current epoch
  assign hash_set = phase & stage4_valid;
  assign hash_set_index = stage3_index;
  assign hash_set_epoch = stage4_epoch;

  // Register the data out with nothing in front
  // Load it only at the edge after a read, functional or BIST, since the macro's data out changes only on a read.
  // The flag has no reset, so that a reset between a read and the next edge still lets the register take the data.
  assign stride_read = stride_test_en ? stride_test_read : table_men & table_ren;

  always_ff @(posedge clk) begin
    stride_read_taken <= stride_read;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stride_read_taken),
    .test_enable (test_mode),
    .gated_clk   (stride_read_clock)
  );

  always_ff @(posedge stride_read_clock) begin
    stride_entry_read <= stride_dout;
  end

  // Step the access through E3 and E4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_epoch <= 1'b0;
      hash_bypass <= 1'b0;
    end else begin
      if (phase) begin
        stage3_valid <= access_valid;
        hash_bypass <= (access_index == stage3_index) & (stage4_epoch == hash_epoch);
      end
      if (!phase) begin
        stage4_valid <= stage3_valid;
      end
      if (!phase & stage3_valid) begin
        stage4_epoch <= hash_epoch;
      end
    end
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (phase & access_valid),
    .test_enable (test_mode),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_index <= access_index;
    stage3_address <= access_address;
  end

  // Take the entry from the bypass, the macro or zero
  assign stride_entry = hash_bypass ? stride_entry_new : (hash_valid ? stride_entry_read : 64'd0);
  assign last_address = stride_entry[31:0];
  assign stride0 = stride_entry[47:32];
  assign stride1 = stride_entry[63:48];

  // Compare the address step with both strides
  assign address_delta = stage3_address - last_address;
  assign stride0_match = address_delta == {{16{stride0[15]}}, stride0};
  assign stride1_match = address_delta == {{16{stride1[15]}}, stride1};
  assign delta_fits = (address_delta[31:15] == 17'h00000) | (address_delta[31:15] == 17'h1ffff);

  // Confirm the second stride only when it is seen twice
  assign stride0_next = stride1_match ? address_delta[15:0] : stride0;
  assign stride1_next = delta_fits ? address_delta[15:0] : stride1;

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (!phase & stage3_valid),
    .test_enable (test_mode),
    .gated_clk   (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stride_entry_new <= {stride1_next, stride0_next, stage3_address};
    stride0_hit <= stride0_match;
    stride1_hit <= stride1_match;
  end

endmodule
