// Lane clock gating checks
// test_mode opens every clock gate, and the block is reset after scan before functional use, so each check compares
// only with test_mode at 0 and, after a cycle with test_mode at 1, only from the next reset on. The read checks,
// which arm at a read, arm again at the first read after a reset or after a cycle with test_mode at 1.

// Table valid bits against the ungated registers of release 1.3
module lane_clear_check (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         phase,
  input logic         access_valid,
  input logic         access_restart,
  input logic         hash_set,
  input logic [7:0]   hash_set_index,
  input logic         hash_set_epoch,
  input logic         difference_set,
  input logic [7:0]   difference_set_index,
  input logic         difference_set_epoch,
  input logic [255:0] hash_bits,
  input logic [255:0] difference_bits
);

  logic [255:0] hash_copy;
  logic [255:0] difference_copy;
  logic         stage3_restart;
  logic         hash_epoch;
  logic         difference_epoch;
  logic         hash_clear;
  logic         difference_clear;
  logic         hash_write;
  logic         difference_write;
  logic         started;
  longint       compared;

  assign hash_clear = !phase & access_valid & access_restart;
  assign difference_clear = !phase & stage3_restart;
  assign hash_write = hash_set & (hash_set_epoch == hash_epoch);
  assign difference_write = difference_set & (difference_set_epoch == difference_epoch);

  // Keep the copy on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_restart <= 1'b0;
      hash_epoch <= 1'b0;
      difference_epoch <= 1'b0;
      hash_copy <= '0;
      difference_copy <= '0;
    end else begin
      if (phase) begin
        stage3_restart <= access_valid & access_restart;
      end
      if (hash_clear) begin
        hash_epoch <= !hash_epoch;
      end
      if (difference_clear) begin
        difference_epoch <= !difference_epoch;
      end
      for (int entry = 0; entry < 256; entry++) begin
        if (hash_clear) begin
          hash_copy[entry] <= 1'b0;
        end else if (hash_write & (hash_set_index == 8'(entry))) begin
          hash_copy[entry] <= 1'b1;
        end
        if (difference_clear) begin
          difference_copy[entry] <= 1'b0;
        end else if (difference_write & (difference_set_index == 8'(entry))) begin
          difference_copy[entry] <= 1'b1;
        end
      end
    end
  end

  // Compare between edges while rst_n is high, from the first reset on
  // A run that starts with rst_n low has no falling edge of it, so the gated registers take their reset only at the
  // second edge of reset, when the gates have opened.
  initial begin
    started = 1'b0;
    compared = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end else if (test_mode) begin
      started <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (started & rst_n & !test_mode) begin
      compared++;
      assert (hash_bits == hash_copy)
        else $error("gating check: hash_bits differ from the ungated copy in bits %h", hash_bits ^ hash_copy);
      assert (difference_bits == difference_copy)
        else $error("gating check: difference_bits differ from the ungated copy in bits %h",
                    difference_bits ^ difference_copy);
    end
  end

  final begin
    $display("gating check %m: clear, %0d cycles compared", compared);
  end

endmodule

// Data out register of one macro against a register loaded on every edge
module lane_read_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        men,
  input logic        ren,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_ren,
  input logic [63:0] dout,
  input logic [63:0] entry_read
);

  logic [63:0] entry_copy;
  logic        read_seen;
  logic        armed;
  longint      compared;

  always_ff @(posedge clk) begin
    entry_copy <= dout;
  end

  // Arm at the edge after the first read at the macro's pins, from the start, a reset or a cycle with test_mode at 1
  // Until then the two registers may hold different values, and neither is used. From that edge on,
  // the data out changes only at a read, and the gated register loads at the edge after each one.
  initial begin
    read_seen = 1'b0;
    armed = 1'b0;
    compared = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || test_mode) begin
      read_seen <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (bist_en ? (bist_men & bist_ren) : (men & ren)) begin
        read_seen <= 1'b1;
      end
      armed <= read_seen;
    end
  end

  always @(negedge clk) begin
    if (armed & rst_n & !test_mode) begin
      compared++;
      assert (entry_read == entry_copy)
        else $error("gating check: data out register %h differs from the ungated copy %h", entry_read, entry_copy);
    end
  end

  final begin
    $display("gating check %m: read, %0d cycles compared", compared);
  end

endmodule

// Skipped difference writes against the word the macro holds
module lane_write_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        difference_set,
  input logic        difference_wen,
  input logic        difference_ren,
  input logic [7:0]  difference_addr,
  input logic [63:0] difference_din,
  input logic [63:0] held_word
);

  logic   started;
  longint skipped;

  // Check from the first reset on
  // Before it, stage 6 holds power-up values that both designs may write to the macro.
  initial begin
    started = 1'b0;
    skipped = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end else if (test_mode) begin
      started <= 1'b0;
    end
  end

  // Compare each write that release 1.3 would have made but the lane drops
  always @(negedge clk) begin
    if (started & rst_n & !test_mode & difference_set & !difference_wen) begin
      skipped++;
      assert (held_word == difference_din)
        else $error("gating check: skipped difference write at %h would change %h to %h",
                    difference_addr, held_word, difference_din);
      assert (!difference_ren)
        else $error("gating check: skipped difference write at %h falls on a read", difference_addr);
    end
  end

  final begin
    $display("gating check %m: held write, %0d writes skipped", skipped);
  end

endmodule

// Input counters against the ungated registers of release 1.3
module lane_counter_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        marker_write,
  input logic        record_write,
  input logic        record_drop,
  input logic [39:0] trace_time,
  input logic [39:0] gap_count,
  input logic [39:0] drop_count
);

  logic [39:0] time_copy;
  logic [39:0] gap_copy;
  logic [39:0] drop_copy;
  logic        started;
  longint      compared;

  // Keep the copy on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_copy <= '1;
      gap_copy <= '0;
      drop_copy <= '0;
    end else begin
      time_copy <= time_copy + 40'd1;
      if (marker_write) begin
        gap_copy <= '0;
      end else if (record_write) begin
        gap_copy <= 40'd1;
      end else begin
        gap_copy <= gap_copy + 40'd1;
      end
      if (marker_write | record_write) begin
        drop_copy <= '0;
      end else if (record_drop) begin
        drop_copy <= drop_copy + 40'd1;
      end
    end
  end

  // Compare between edges while rst_n is high, from the first reset on
  // A run that starts with rst_n low has no falling edge of it, so the gated registers take their reset only at the
  // second edge of reset, when the gates have opened.
  initial begin
    started = 1'b0;
    compared = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end else if (test_mode) begin
      started <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (started & rst_n & !test_mode) begin
      compared++;
      assert (trace_time == time_copy)
        else $error("gating check: trace_time %h differs from the ungated copy %h", trace_time, time_copy);
      assert (gap_count == gap_copy)
        else $error("gating check: gap_count %h differs from the ungated copy %h", gap_count, gap_copy);
      assert (drop_count == drop_copy)
        else $error("gating check: drop_count %h differs from the ungated copy %h", drop_count, drop_copy);
    end
  end

  final begin
    $display("gating check %m: counter, %0d cycles compared", compared);
  end

endmodule

// Bind the checks into every lane
bind lane_input lane_counter_check u_gating_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .marker_write (marker_write),
  .record_write (record_write),
  .record_drop  (record_drop),
  .trace_time   (trace_time),
  .gap_count    (gap_count),
  .drop_count   (drop_count)
);

bind table_clear lane_clear_check u_gating_check (
  .clk                  (clk),
  .rst_n                (rst_n),
  .test_mode            (test_mode),
  .phase                (phase),
  .access_valid         (access_valid),
  .access_restart       (access_restart),
  .hash_set             (hash_set),
  .hash_set_index       (hash_set_index),
  .hash_set_epoch       (hash_set_epoch),
  .difference_set       (difference_set),
  .difference_set_index (difference_set_index),
  .difference_set_epoch (difference_set_epoch),
  .hash_bits            (hash_bits),
  .difference_bits      (difference_bits)
);

bind trace_lane lane_read_check u_stride_read_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .men        (table_men),
  .ren        (table_ren),
  .bist_en    (macro_en[0]),
  .bist_men   (macro_men[0]),
  .bist_ren   (macro_ren[0]),
  .dout       (stride_dout),
  .entry_read (stride_entry_read)
);

bind trace_lane lane_read_check u_history_read_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .men        (table_men),
  .ren        (table_ren),
  .bist_en    (macro_en[1]),
  .bist_men   (macro_men[1]),
  .bist_ren   (macro_ren[1]),
  .dout       (history_dout),
  .entry_read (history_entry_read)
);

bind trace_lane lane_read_check u_difference_read_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .men        (difference_men),
  .ren        (difference_ren),
  .bist_en    (macro_en[2]),
  .bist_men   (macro_men[2]),
  .bist_ren   (macro_ren[2]),
  .dout       (difference_dout),
  .entry_read (difference_entry_read)
);

bind trace_lane lane_write_check u_difference_write_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .difference_set  (difference_set),
  .difference_wen  (difference_wen),
  .difference_ren  (difference_ren),
  .difference_addr (difference_addr),
  .difference_din  (difference_din),
  .held_word       (u_difference_sram.u_macro.memory[difference_addr])
);
