// Last-value and DFCM value predictor

module value_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        phase,

  // issued record access and the shared hash-indexed schedule
  input  logic        access_valid,
  input  logic [31:0] access_data,
  input  logic        stage3_valid,
  input  logic        stage4_valid,
  input  logic        hash_bypass,
  input  logic        hash_valid,

  // value history macro, whose port is driven by the stride predictor
  output logic [63:0] history_din,
  input  logic [63:0] history_dout,
  output logic [63:0] history_entry_read,
  input  logic        table_men,
  input  logic        table_ren,
  input  logic        history_test_en,
  input  logic        history_test_read,

  // difference macro
  output logic        difference_men,
  output logic        difference_wen,
  output logic        difference_ren,
  output logic [7:0]  difference_addr,
  output logic [63:0] difference_din,
  input  logic [63:0] difference_dout,
  output logic [63:0] difference_entry_read,
  input  logic        difference_test_en,
  input  logic        difference_test_read,

  // difference table validity
  input  logic        difference_valid,
  input  logic        difference_epoch,
  output logic [7:0]  difference_lookup,
  output logic        difference_set,
  output logic [7:0]  difference_set_index,
  output logic        difference_set_epoch,

  // results towards the encoder
  output logic [31:0] stage3_value,
  output logic        last_value_hit,
  output logic        stage5_valid,
  output logic        candidate0_hit,
  output logic        candidate1_hit
);

  logic [39:0] history_entry_new;
  logic [31:0] stage4_difference;
  logic [7:0]  stage4_history;
  logic [63:0] difference_entry_new;
  logic [7:0]  stage6_history;
  logic        stage6_valid;
  logic        stage6_epoch;
  logic        stage6_held;
  logic        difference_update;
  logic        difference_bypass;
  logic        difference_same;
  logic        stage3_clock;
  logic        stage4_clock;
  logic        stage6_clock;
  logic        history_read;
  logic        history_read_taken;
  logic        history_read_clock;
  logic        difference_read;
  logic        difference_read_taken;
  logic        difference_read_clock;

  logic [39:0] history_entry;
  logic [31:0] last_value;
  logic [7:0]  history;
  logic [31:0] difference;
  logic [7:0]  difference_fold;
  logic [7:0]  history_next;
  logic [63:0] candidates;
  logic [63:0] difference_entry_next;

  // Register the data outs with nothing in front
  // Load each only at the edge after a read of its macro, functional or BIST, since the data out changes only on a read.
  // The history register holds the whole word for the memory test, although the predictor never uses its upper bits.
  // The flags have no reset, so that a reset between a read and the next edge still lets the register take the data.
  assign history_read = history_test_en ? history_test_read : table_men & table_ren;
  assign difference_read = difference_test_en ? difference_test_read : difference_men & difference_ren;

  always_ff @(posedge clk) begin
    history_read_taken <= history_read;
    difference_read_taken <= difference_read;
  end

  clock_gate u_history_read_gate (
    .clk         (clk),
    .enable      (history_read_taken),
    .test_enable (test_mode),
    .gated_clk   (history_read_clock)
  );

  clock_gate u_difference_read_gate (
    .clk         (clk),
    .enable      (difference_read_taken),
    .test_enable (test_mode),
    .gated_clk   (difference_read_clock)
  );

  always_ff @(posedge history_read_clock) begin
    history_entry_read <= history_dout;
  end

  always_ff @(posedge difference_read_clock) begin
    difference_entry_read <= difference_dout;
  end

  // Hold the value from E3 to E5
  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (phase & access_valid),
    .test_enable (test_mode),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_value <= access_data;
  end

  // Take the history entry from the bypass, the macro or zero
  assign history_entry = hash_bypass ? history_entry_new : (hash_valid ? history_entry_read[39:0] : 40'd0);
  assign last_value = history_entry[31:0];
  assign history = history_entry[39:32];

  // Compare with the last value and fold the difference into the history
  assign difference = stage3_value - last_value;
  assign difference_fold = difference[7:0] ^ difference[15:8] ^ difference[23:16] ^ difference[31:24];
  assign history_next = {history[5:0], 2'b00} ^ difference_fold;

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (!phase & stage3_valid),
    .test_enable (test_mode),
    .gated_clk   (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    history_entry_new <= {history_next, stage3_value};
    stage4_difference <= difference;
    stage4_history <= history;
    last_value_hit <= stage3_value == last_value;
  end

  assign history_din = {24'd0, history_entry_new};

  // Read the difference table at the old history on E4 and write it on E7
  // Drop the macro write of an entry that is rewritten unchanged, which leaves the contents as they would have been.
  // The valid bit is still set at every write, so the valid bits stay those of release 1.3.
  assign difference_ren = !phase & stage3_valid;
  assign difference_update = phase & stage6_valid;
  assign difference_wen = difference_update & !stage6_held;
  assign difference_men = difference_ren | difference_wen;
  assign difference_addr = phase ? stage6_history : history;
  assign difference_din = difference_entry_new;
  assign difference_lookup = stage4_history;

  assign difference_set = difference_update;
  assign difference_set_index = stage6_history;
  assign difference_set_epoch = stage6_epoch;

  // Step the access through E5 and E6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage6_epoch <= 1'b0;
      difference_bypass <= 1'b0;
      difference_same <= 1'b0;
    end else begin
      if (phase) begin
        stage5_valid <= stage4_valid;
        difference_bypass <= (stage4_history == stage6_history) & (stage6_epoch == difference_epoch);
        difference_same <= stage4_history == stage6_history;
      end
      if (!phase) begin
        stage6_valid <= stage5_valid;
      end
      if (!phase & stage5_valid) begin
        stage6_epoch <= difference_epoch;
      end
    end
  end

  // Take the candidates from the bypass, the macro or zero
  assign candidates = difference_bypass ? difference_entry_new : (difference_valid ? difference_entry_read : 64'd0);
  assign candidate0_hit = stage4_difference == candidates[31:0];
  assign candidate1_hit = stage4_difference == candidates[63:32];

  // Put the difference first unless it is candidate 0 already
  assign difference_entry_next = candidate0_hit ? candidates : {candidates[31:0], stage4_difference};

  clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (!phase & stage5_valid),
    .test_enable (test_mode),
    .gated_clk   (stage6_clock)
  );

  // Mark an entry that would be rewritten with the word read from the macro
  // Only a word taken from the macro qualifies, never the bypass. The one write that can come between the read and
  // this write is the previous access's. If it goes to the same entry, either the bypass is taken or its epoch is
  // stale, and then the clear before it has left difference_valid low. An invalid entry is written with zero
  // candidates, which the macro holds already when the word read was zero and the previous access wrote elsewhere.
  always_ff @(posedge stage6_clock) begin
    difference_entry_new <= difference_entry_next;
    stage6_history <= stage4_history;
    stage6_held <= candidate0_hit & !difference_bypass & (difference_valid | (!difference_same & (difference_entry_read == 64'd0)));
  end

endmodule
