// Lane input stage and FIFO

module lane_input #(
  parameter int FIFO_DEPTH = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // trace port
  input  logic        trace_valid,
  input  logic [31:0] trace_pc,
  input  logic [31:0] trace_addr,
  input  logic [31:0] trace_data,
  input  logic [1:0]  trace_size,
  input  logic        trace_write,
  input  logic        lane_enable,
  input  logic        lane_restart,
  output logic        drop_strobe,
  output logic        input_idle,

  // issue slot
  output logic        phase,
  input  logic        issue_allowed,
  output logic        marker_valid,
  output logic        marker_long,
  output logic [39:0] marker_drops,
  output logic [39:0] marker_time,
  output logic        record_available,
  output logic        record_drops_nonzero,
  output logic        issue_marker,
  output logic        issue_record,
  output logic [7:0]  front_index,

  // issued record access, held from E1 to E3
  output logic        access_valid,
  output logic        access_restart,
  output logic [7:0]  access_index,
  output logic [31:0] access_address,
  output logic [31:0] access_data,
  output logic [1:0]  access_size,
  output logic        access_write,
  output logic [7:0]  access_drops,
  output logic [15:0] access_gap
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(FIFO_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(FIFO_DEPTH);

  // entry fields
  localparam int SIZE_LOW = 0;
  localparam int KIND_BIT = 2;
  localparam int INDEX_LOW = 3;
  localparam int ADDRESS_LOW = 11;
  localparam int DATA_LOW = 43;
  localparam int DROPS_LOW = 75;
  localparam int GAP_LOW = 83;
  localparam int RESTART_BIT = 99;
  localparam int MARKER_DROPS_LOW = 3;
  localparam int MARKER_TIME_LOW = 43;

  logic        sample_valid;
  logic [31:2] sample_pc;
  logic [31:0] sample_address;
  logic [31:0] sample_data;
  logic [1:0]  sample_size;
  logic        sample_write;
  logic        enable_now;
  logic        enable_before;
  logic        restart_now;

  logic [39:0] trace_time;
  logic [39:0] gap_count;
  logic [39:0] drop_count;
  logic [7:0]  trace_time_low;
  logic [39:8] trace_time_high;
  logic [7:0]  gap_count_low;
  logic [39:8] gap_count_high;
  logic [7:0]  drop_count_low;
  logic [39:8] drop_count_high;
  logic        reset_done;
  logic        restart_pending;
  logic        start_block;
  logic        marker_waited;
  logic        restart_armed;
  logic        restart_held;
  logic [39:0] entry_time;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic [99:0]             fifo_stored [FIFO_DEPTH];

  logic [7:0]  sample_index;
  logic        offered;
  logic        start_begin;
  logic        restart_want;
  logic        blocked;
  logic        gap_fits;
  logic        drops_fit;
  logic        gap_due;
  logic        long_want;
  logic        marker_want;
  logic        slot_free;
  logic        record_fits;
  logic        long_first;
  logic        marker_write;
  logic        record_write;
  logic        record_restart;
  logic        record_drop;
  logic [39:0] gap_next;
  logic [39:0] drop_next;
  logic [39:0] new_marker_drops;
  logic [39:0] new_marker_time;
  logic [99:0] record_entry;
  logic [99:0] marker_entry;
  logic [99:0] entry_in;
  logic        fifo_empty;
  logic [99:0] fifo_head;
  logic [99:0] front_entry;
  logic        head_marker;
  logic        front_marker;
  logic        front_restart;
  logic [39:0] front_time;
  logic [15:0] issue_gap;
  logic [39:0] time_step;
  logic [39:0] time_sum;
  logic        hold_take;
  logic        issue_go;
  logic        front_take;
  logic        fifo_push;
  logic        fifo_pop;
  logic        hold_clock;
  logic        access_clock;
  logic        time_clock;
  logic        gap_clock;
  logic        drop_clock;
  logic [39:0] time_next;

  // The two low PC bits never reach the hash.
  logic        unused_pc_low;
  assign unused_pc_low = ^trace_pc[1:0];

  // Register the trace port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      enable_now <= 1'b0;
      enable_before <= 1'b0;
      restart_now <= 1'b0;
    end else begin
      sample_valid <= trace_valid;
      enable_now <= lane_enable;
      enable_before <= enable_now;
      restart_now <= lane_restart;
    end
  end

  always_ff @(posedge clk) begin
    sample_pc <= trace_pc[31:2];
    sample_address <= trace_addr;
    sample_data <= trace_data;
    sample_size <= trace_size;
    sample_write <= trace_write;
  end

  // Hash the PC into the table index
  assign sample_index = sample_pc[9:2] ^ sample_pc[17:10] ^ sample_pc[25:18] ^ {2'b00, sample_pc[31:26]};

  // Decide what the FIFO takes this cycle
  assign offered = sample_valid & (sample_size != 2'd3) & enable_now;
  assign start_begin = enable_now & !enable_before;
  assign restart_want = restart_pending | start_begin | (enable_now & restart_now);
  assign blocked = start_block | start_begin;
  assign gap_fits = gap_count[39:16] == 24'd0;
  assign drops_fit = drop_count[39:8] == 32'd0;
  assign gap_due = !gap_fits | (gap_count[15:1] == 15'h7fff);
  assign long_want = !drops_fit | (enable_now & gap_due);
  assign marker_want = restart_want | long_want;
  assign slot_free = fifo_count != FULL_COUNT;
  assign record_fits = offered & !blocked & gap_fits & drops_fit & slot_free;

  // A long marker that has waited a cycle takes the slot, but a pending restart travels with the record instead
  assign long_first = long_want & !restart_want & marker_waited;
  assign record_write = record_fits & !long_first;
  assign record_restart = record_write & restart_want;
  assign marker_write = marker_want & slot_free & !record_write;
  assign record_drop = offered & !record_write;

  // Build the entry
  assign gap_next = gap_count + 40'd1;
  assign drop_next = drop_count + 40'd1;
  assign new_marker_drops = record_drop ? drop_next : drop_count;
  assign new_marker_time = restart_want ? trace_time : gap_next;
  assign record_entry = {restart_want, gap_count[15:0], drop_count[7:0], sample_data, sample_address, sample_index, sample_write, sample_size};
  assign marker_entry = {17'd0, new_marker_time, new_marker_drops, !restart_want, 2'b11};
  assign entry_in = record_write ? record_entry : marker_entry;

  // Count time, gaps and drops
  // The trace time resets to all ones so that it reads 0 in cycle 0, the cycle after edge 0.
  // A restart or long marker that is pending when the lane is disabled stays pending until it is written.
  assign time_next = trace_time + 40'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_time_low <= '1;
      gap_count_low <= '0;
      drop_count_low <= '0;
      restart_pending <= 1'b0;
      start_block <= 1'b0;
      marker_waited <= 1'b0;
      drop_strobe <= 1'b0;
    end else begin
      trace_time_low <= time_next[7:0];
      if (marker_write) begin
        gap_count_low <= '0;
      end else if (record_write) begin
        gap_count_low <= 8'd1;
      end else begin
        gap_count_low <= gap_next[7:0];
      end
      if (marker_write | record_write) begin
        drop_count_low <= '0;
      end else if (record_drop) begin
        drop_count_low <= drop_next[7:0];
      end
      restart_pending <= restart_want & !marker_write & !record_write;
      start_block <= blocked & !marker_write;
      marker_waited <= long_want & !marker_write;
      drop_strobe <= record_drop;
    end
  end

  // Clock the upper bits only when they can change
  // They change at a carry out of the low byte, or at a reload while they are nonzero. The enables leave out
  // marker_write and record_write, which lie on the lane's worst paths, and take a free slot with a wanted marker or
  // an offered record for a reload of the gap count instead. The drop count is nonzero above its low byte for a few
  // cycles at most.
  // The gates also stay open until the first edge after reset, since a simulation that starts with rst_n already
  // low sees no falling edge and resets the upper bits only at an edge that their gate passes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (!reset_done | (&trace_time_low)),
    .test_enable (test_mode),
    .gated_clk   (time_clock)
  );

  clock_gate u_gap_gate (
    .clk         (clk),
    .enable      (!reset_done | (&gap_count_low) | ((|gap_count_high) & slot_free & (marker_want | offered))),
    .test_enable (test_mode),
    .gated_clk   (gap_clock)
  );

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (!reset_done | (|drop_count_high) | (&drop_count_low)),
    .test_enable (test_mode),
    .gated_clk   (drop_clock)
  );

  always_ff @(posedge time_clock or negedge rst_n) begin
    if (!rst_n) begin
      trace_time_high <= '1;
    end else begin
      trace_time_high <= time_next[39:8];
    end
  end

  always_ff @(posedge gap_clock or negedge rst_n) begin
    if (!rst_n) begin
      gap_count_high <= '0;
    end else if (marker_write | record_write) begin
      gap_count_high <= '0;
    end else begin
      gap_count_high <= gap_next[39:8];
    end
  end

  always_ff @(posedge drop_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_high <= '0;
    end else if (marker_write | record_write) begin
      drop_count_high <= '0;
    end else if (record_drop) begin
      drop_count_high <= drop_next[39:8];
    end
  end

  assign trace_time = {trace_time_high, trace_time_low};
  assign gap_count = {gap_count_high, gap_count_low};
  assign drop_count = {drop_count_high, drop_count_low};

  // Select the front entry, bypassing an empty FIFO
  assign fifo_empty = fifo_count == '0;
  assign fifo_head = fifo_stored[read_pointer];
  assign front_entry = fifo_empty ? entry_in : fifo_head;

  // Decode the front from the write decision when the FIFO is empty, to keep the entry mux off the issue path
  // A record that carries a restart is issued only with its own restart marker, which takes its drops.
  assign head_marker = fifo_head[SIZE_LOW +: 2] == 2'b11;
  assign front_marker = fifo_empty ? marker_write : head_marker;
  assign front_restart = fifo_empty ? record_restart : fifo_head[RESTART_BIT];
  assign record_available = (fifo_empty ? record_write : !head_marker) & (!front_restart | restart_held);
  assign record_drops_nonzero = !front_restart & (fifo_empty ? (drop_count[7:0] != 8'd0) : (fifo_head[DROPS_LOW +: 8] != 8'd0));
  assign front_index = front_entry[INDEX_LOW +: 8];

  // Move a marker, or the restart of a record, to the hold register between issue edges
  assign hold_take = !phase & !marker_valid & (front_marker | front_restart);

  // Issue a marker, a record or both on the issue edge
  assign issue_go = phase & issue_allowed & (marker_valid | record_available);
  assign issue_marker = issue_go & marker_valid;
  assign issue_record = issue_go & record_available;

  assign front_take = (hold_take & front_marker) | issue_record;
  assign fifo_pop = front_take & !fifo_empty;
  assign fifo_push = (record_write | marker_write) & !(front_take & fifo_empty);

  // Advance the FIFO pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (fifo_push & !fifo_pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (fifo_pop & !fifo_push) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // Store entries on their own gated clocks
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [99:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push & (write_pointer == POINTER_BITS'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry_in;
    end

    assign fifo_stored[entry] = stored;
  end

  // Follow the trace time of the entries leaving the FIFO
  // A restart marker sets the time, and a long marker or a record adds its gap. A record that carries a restart
  // adds its gap when its marker is held and nothing when it is issued, since its data record has gap 0.
  assign front_time = front_entry[MARKER_TIME_LOW +: 40];
  assign issue_gap = restart_held ? 16'd0 : front_entry[GAP_LOW +: 16];
  assign time_step = front_marker ? front_time : {24'd0, issue_gap};
  assign time_sum = entry_time + time_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_time <= '0;
    end else if (hold_take | issue_record) begin
      entry_time <= (front_marker & !front_entry[KIND_BIT]) ? front_time : time_sum;
    end
  end

  // Hold one marker for the next issue edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
      restart_held <= 1'b0;
    end else begin
      if (hold_take) begin
        marker_valid <= 1'b1;
      end else if (issue_marker) begin
        marker_valid <= 1'b0;
      end
      if (hold_take) begin
        restart_held <= !front_marker;
      end else if (issue_record) begin
        restart_held <= 1'b0;
      end
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_take),
    .test_enable (test_mode),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    marker_long <= front_marker & front_entry[KIND_BIT];
    marker_drops <= front_marker ? front_entry[MARKER_DROPS_LOW +: 40] : {32'd0, front_entry[DROPS_LOW +: 8]};
    marker_time <= front_marker ? front_time : time_sum;
  end

  // Keep the issue phase and the restart that the next record follows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      access_valid <= 1'b0;
      access_restart <= 1'b0;
      restart_armed <= 1'b0;
    end else begin
      phase <= !phase;
      if (phase) begin
        access_valid <= issue_record;
        access_restart <= issue_record & (restart_armed | (issue_marker & !marker_long));
      end
      if (issue_record) begin
        restart_armed <= 1'b0;
      end else if (issue_marker & !marker_long) begin
        restart_armed <= 1'b1;
      end
    end
  end

  // Register the issued record
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (issue_record),
    .test_enable (test_mode),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_size <= front_entry[SIZE_LOW +: 2];
    access_write <= front_entry[KIND_BIT];
    access_index <= front_index;
    access_address <= front_entry[ADDRESS_LOW +: 32];
    access_data <= front_entry[DATA_LOW +: 32];
    access_drops <= front_entry[DROPS_LOW +: 8];
    access_gap <= issue_gap;
  end

  // Report an empty input side
  assign input_idle = fifo_empty & !marker_valid & !offered & !marker_want;

endmodule
