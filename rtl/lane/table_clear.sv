// Table valid bits and restart clear

module table_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       phase,

  // issued record access, which clears the tables when it follows a restart
  input  logic       access_valid,
  input  logic       access_restart,
  input  logic [7:0] access_index,

  // stride and value history entries
  input  logic       hash_set,
  input  logic [7:0] hash_set_index,
  input  logic       hash_set_epoch,
  output logic       hash_valid,
  output logic       hash_epoch,

  // difference entries
  input  logic [7:0] difference_lookup,
  input  logic       difference_set,
  input  logic [7:0] difference_set_index,
  input  logic       difference_set_epoch,
  output logic       difference_valid,
  output logic       difference_epoch
);

  logic [255:0] hash_bits;
  logic [255:0] difference_bits;
  logic         stage3_restart;
  logic         hash_clear;
  logic         difference_clear;
  logic         hash_write;
  logic         difference_write;
  logic         reset_done;

  // Clear each array between the last read of the old tables and the first read of the new ones
  assign hash_clear = !phase & access_valid & access_restart;
  assign difference_clear = !phase & stage3_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_restart <= 1'b0;
    end else if (phase) begin
      stage3_restart <= access_valid & access_restart;
    end
  end

  // Flip the epoch on each clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_epoch <= 1'b0;
      difference_epoch <= 1'b0;
    end else begin
      if (hash_clear) begin
        hash_epoch <= !hash_epoch;
      end
      if (difference_clear) begin
        difference_epoch <= !difference_epoch;
      end
    end
  end

  // Ignore writes of accesses that looked up the tables before the clear
  assign hash_write = hash_set & (hash_set_epoch == hash_epoch);
  assign difference_write = difference_set & (difference_set_epoch == difference_epoch);

  // Open the gates through reset
  // A simulation that starts with rst_n already low sees no falling edge, so the gated bits take their reset only at
  // an edge that their gate passes. The flag keeps every gate open until the first edge after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // Set and clear the valid bits, 16 entries to a clock gate
  // Besides reset, a gate opens only for a clear or for a write into its own group, the only edges at which a bit of
  // the group can change.
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic        hash_clock;
    logic        difference_clock;
    logic [15:0] hash_entries;
    logic [15:0] difference_entries;

    clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (!reset_done | hash_clear | (hash_write & (hash_set_index[7:4] == 4'(group)))),
      .test_enable (test_mode),
      .gated_clk   (hash_clock)
    );

    clock_gate u_difference_gate (
      .clk         (clk),
      .enable      (!reset_done | difference_clear | (difference_write & (difference_set_index[7:4] == 4'(group)))),
      .test_enable (test_mode),
      .gated_clk   (difference_clock)
    );

    always_ff @(posedge hash_clock or negedge rst_n) begin
      if (!rst_n) begin
        hash_entries <= '0;
      end else begin
        for (int offset = 0; offset < 16; offset++) begin
          if (hash_clear) begin
            hash_entries[offset] <= 1'b0;
          end else if (hash_write & (hash_set_index == 8'(16 * group + offset))) begin
            hash_entries[offset] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge difference_clock or negedge rst_n) begin
      if (!rst_n) begin
        difference_entries <= '0;
      end else begin
        for (int offset = 0; offset < 16; offset++) begin
          if (difference_clear) begin
            difference_entries[offset] <= 1'b0;
          end else if (difference_write & (difference_set_index == 8'(16 * group + offset))) begin
            difference_entries[offset] <= 1'b1;
          end
        end
      end
    end

    assign hash_bits[16 * group +: 16] = hash_entries;
    assign difference_bits[16 * group +: 16] = difference_entries;
  end

  // Look up the entries being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
      difference_valid <= 1'b0;
    end else begin
      hash_valid <= hash_bits[access_index];
      difference_valid <= difference_bits[difference_lookup];
    end
  end

endmodule
