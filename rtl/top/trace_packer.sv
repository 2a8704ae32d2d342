// Bit packer and buffer pointers

module trace_packer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             wrap,
    input  logic [3:0]       item_valid,
    input  logic [3:0][92:0] item_data,
    input  logic [3:0][8:0]  item_offset,
    input  logic [1:0]       item_order,
    input  logic [8:0]       batch_length,
    input  logic             merge_idle,
    output logic [9:0]       occupancy,
    input  logic             read_pointer_write,
    input  logic [10:0]      read_pointer_data,
    output logic [3:0]       write_intent,
    input  logic [3:0]       write_block,
    output logic [3:0]       write_enable,
    output logic [3:0][7:0]  write_row,
    output logic [3:0][63:0] write_data,
    output logic [3:0][63:0] write_mask,
    output logic [10:0]      written_word,
    output logic [5:0]       written_bits,
    output logic [10:0]      read_pointer,
    output logic [7:0]       sync_offset,
    output logic             lane_restart,
    output logic             empty,
    output logic             full
);

    // Staging ring of eight words, slot = word address modulo 8
    logic [7:0][63:0] ring;
    logic [7:0][63:0] placed;
    logic [7:0]       release_slot;
    logic [16:0]      ring_end;
    logic [7:0]       slot_touched;
    logic [7:0]       slot_clock;

    logic [3:0][16:0]  item_start;
    logic [3:0][7:0]   item_slot;
    logic [3:0][155:0] shifted;
    logic [3:0][63:0]  part_low;
    logic [3:0][63:0]  part_middle;
    logic [3:0][27:0]  part_high;

    // Write slots A (word written_word) and B (the word after it)
    logic [10:0] word_next;
    logic [10:0] partial_word;
    logic [5:0]  partial_bits;
    logic [10:0] pending;
    logic        full_a;
    logic        full_b;
    logic        partial_a;
    logic        partial_b;
    logic        intent_a;
    logic        intent_b;
    logic [10:0] distance;
    logic        ahead_a;
    logic        ahead_b;
    logic        allow_a;
    logic        allow_b;
    logic [1:0]  sram_a;
    logic [1:0]  sram_b;
    logic        go_a;
    logic        go_b;
    logic [5:0]  end_bits_next;
    logic [63:0] partial_mask_west;
    logic [63:0] partial_mask_east;
    logic        end_bits_move;
    logic        mask_west_clock;
    logic        mask_east_clock;
    logic        move_read;
    logic [3:0]  last_segment;
    logic [10:0] moved_pointer;

    // Segment starts
    logic        segment_parity;
    logic [15:0][7:0] sync_table;
    logic [3:0]  turn_valid;
    logic [3:0][16:0] turn_start;
    logic [3:0]  crossing;
    logic        segment_found;
    logic [3:0]  segment_index;
    logic [7:0]  segment_offset;
    logic        segment_write;
    logic [3:0]  segment_write_index;
    logic [7:0]  segment_write_offset;
    logic [3:0]  decode_segment;
    logic        sync_clock;
    logic        reset_done;

    // Start each item at the ring end plus its offset in the batch
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            item_start[lane] = ring_end + {8'd0, item_offset[lane]};
            item_slot[lane] = item_valid[lane] ? 8'(1 << item_start[lane][8:6]) : 8'd0;
        end
    end

    // Shift each item to its bit offset within the word
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            shifted[lane] = {63'd0, item_data[lane]} << item_start[lane][5:0];
            part_low[lane] = shifted[lane][63:0];
            part_middle[lane] = shifted[lane][127:64];
            part_high[lane] = shifted[lane][155:128];
        end
    end

    // Place the three parts of each item into consecutive slots
    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            placed[slot] = '0;
            for (int lane = 0; lane < 4; lane++) begin
                placed[slot] = placed[slot] | ({64{item_slot[lane][slot]}} & part_low[lane]);
                placed[slot] = placed[slot] | ({64{item_slot[lane][(slot + 7) % 8]}} & part_middle[lane]);
                placed[slot][27:0] = placed[slot][27:0] | ({28{item_slot[lane][(slot + 6) % 8]}} & part_high[lane]);
            end
        end
    end

    // Open the gates through reset
    // A simulation that starts with rst_n already low sees no falling edge, so the gated registers take their reset
    // only at an edge that their gate passes. The flag keeps every gate open until the first edge after reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_done <= 1'b0;
        end else begin
            reset_done <= 1'b1;
        end
    end

    // Flag the slots that an item part or a release can reach
    // The enable skips write_block and the go terms, which arrive too late for the gate, so a slot may load unchanged.
    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            slot_touched[slot] = 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
                slot_touched[slot] = slot_touched[slot] | item_slot[lane][slot] | item_slot[lane][(slot + 7) % 8]
                    | item_slot[lane][(slot + 6) % 8];
            end
            slot_touched[slot] = slot_touched[slot] | (full_a & (written_word[2:0] == 3'(slot)))
                | (full_b & (word_next[2:0] == 3'(slot)));
        end
    end

    // Keep the ring at zero beyond the stream end, so that items are ORed in
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        logic [63:0] word_q;

        clock_gate u_slot_gate (
            .clk        (clk),
            .enable     (slot_touched[slot] | !reset_done),
            .test_enable(test_mode),
            .gated_clk  (slot_clock[slot])
        );

        always_ff @(posedge slot_clock[slot] or negedge rst_n) begin
            if (!rst_n) begin
                word_q <= '0;
            end else begin
                word_q <= (release_slot[slot] ? 64'd0 : word_q) | placed[slot];
            end
        end

        assign ring[slot] = word_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_end <= '0;
        end else begin
            ring_end <= ring_end + {8'd0, batch_length};
        end
    end

    // Find the full words and the partial word waiting to be written
    always_comb begin
        word_next = written_word + 11'd1;
        partial_word = ring_end[16:6];
        partial_bits = ring_end[5:0];
        pending = partial_word - written_word;
        full_a = pending != 11'd0;
        full_b = pending > 11'd1;
        partial_a = (pending == 11'd0) & (partial_bits != written_bits);
        partial_b = (pending == 11'd1) & (partial_bits != 6'd0);
        intent_a = full_a | partial_a;
        intent_b = full_b | partial_b;
    end

    // Stop short of unread words unless wrapping
    always_comb begin
        distance = written_word - read_pointer;
        ahead_a = distance[10];
        ahead_b = distance[10] ^ (distance[9:0] == 10'h3FF);
        allow_a = wrap | ~ahead_a;
        allow_b = wrap | (~ahead_a & ~ahead_b);
        sram_a = written_word[1:0];
        sram_b = word_next[1:0];
    end

    // Offer both slots to the buffer, then write what the read port leaves
    always_comb begin
        write_intent = '0;
        write_intent[sram_a] = intent_a & allow_a;
        write_intent[sram_b] = intent_b & allow_b;
        go_a = intent_a & allow_a & ~write_block[sram_a];
        go_b = intent_b & allow_b & go_a & ~write_block[sram_b];
        write_enable = '0;
        write_enable[sram_a] = go_a;
        write_enable[sram_b] = go_b;
    end

    // Decode the partial word's bit mask a cycle ahead from the next ring end, one copy for each pair of buffer SRAMs.
    // A single decode drove each mask bit across the whole band to both pairs of SRAMs.
    assign end_bits_next = ring_end[5:0] + batch_length[5:0];

    // Load the masks only when the ring end moves within its word
    assign end_bits_move = batch_length[5:0] != 6'd0;

    clock_gate u_mask_west_gate (
        .clk        (clk),
        .enable     (end_bits_move | !reset_done),
        .test_enable(test_mode),
        .gated_clk  (mask_west_clock)
    );

    clock_gate u_mask_east_gate (
        .clk        (clk),
        .enable     (end_bits_move | !reset_done),
        .test_enable(test_mode),
        .gated_clk  (mask_east_clock)
    );

    always_ff @(posedge mask_west_clock or negedge rst_n) begin
        if (!rst_n) begin
            partial_mask_west <= '0;
        end else begin
            partial_mask_west <= ~(64'hFFFF_FFFF_FFFF_FFFF << end_bits_next);
        end
    end

    always_ff @(posedge mask_east_clock or negedge rst_n) begin
        if (!rst_n) begin
            partial_mask_east <= '0;
        end else begin
            partial_mask_east <= ~(64'hFFFF_FFFF_FFFF_FFFF << end_bits_next);
        end
    end

    // Drive each SRAM from the ring slot of its word
    always_comb begin
        for (int sram = 0; sram < 4; sram++) begin
            if (2'(sram) == sram_a) begin
                write_row[sram] = written_word[9:2];
                write_data[sram] = ring[{written_word[2], 2'(sram)}];
                write_mask[sram] = full_a ? 64'hFFFF_FFFF_FFFF_FFFF : (sram < 2 ? partial_mask_west : partial_mask_east);
            end else begin
                write_row[sram] = word_next[9:2];
                write_data[sram] = ring[{word_next[2], 2'(sram)}];
                write_mask[sram] = full_b ? 64'hFFFF_FFFF_FFFF_FFFF : (sram < 2 ? partial_mask_west : partial_mask_east);
            end
        end
    end

    // Release the slots of words written whole
    always_comb begin
        release_slot = '0;
        release_slot[written_word[2:0]] = go_a & full_a;
        release_slot[word_next[2:0]] = release_slot[word_next[2:0]] | (go_b & full_b);
    end

    // Move the read pointer to the next segment when a wrapping write reaches it
    always_comb begin
        last_segment = go_b ? word_next[10:7] : written_word[10:7];
        move_read = wrap & (go_b ? ahead_b : (go_a & ahead_a));
        moved_pointer = {last_segment - 4'd7, 7'd0};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_word <= '0;
            written_bits <= '0;
            read_pointer <= '0;
        end else begin
            if (go_a & full_a & go_b & full_b) begin
                written_word <= written_word + 11'd2;
            end else if (go_a & full_a) begin
                written_word <= word_next;
            end
            if ((go_a & partial_a) | (go_b & partial_b)) begin
                written_bits <= partial_bits;
            end else if (go_a & full_a) begin
                written_bits <= 6'd0;
            end
            if (move_read) begin
                read_pointer <= moved_pointer;
            end else if (read_pointer_write) begin
                read_pointer <= read_pointer_data;
            end
        end
    end

    // Find the first item that starts in a new segment of 128 words
    always_comb begin
        for (int turn = 0; turn < 4; turn++) begin
            turn_valid[turn] = item_valid[2'(item_order + turn)];
            turn_start[turn] = item_start[2'(item_order + turn)];
            crossing[turn] = turn_valid[turn] & (turn_start[turn][13] ^ segment_parity);
        end
        segment_found = |crossing;
        if (crossing[0]) begin
            segment_index = turn_start[0][16:13];
            segment_offset = turn_start[0][7:0];
        end else if (crossing[1]) begin
            segment_index = turn_start[1][16:13];
            segment_offset = turn_start[1][7:0];
        end else if (crossing[2]) begin
            segment_index = turn_start[2][16:13];
            segment_offset = turn_start[2][7:0];
        end else begin
            segment_index = turn_start[3][16:13];
            segment_offset = turn_start[3][7:0];
        end
    end

    // Record its offset a cycle later and ask every lane for a restart when wrapping
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_parity <= 1'b0;
            segment_write <= 1'b0;
            segment_write_index <= 4'd0;
            segment_write_offset <= 8'd0;
            lane_restart <= 1'b0;
        end else begin
            if (segment_found) begin
                segment_parity <= ~segment_parity;
            end
            segment_write <= segment_found;
            segment_write_index <= segment_index;
            segment_write_offset <= segment_offset;
            lane_restart <= wrap & segment_found;
        end
    end

    // Clock the table only for the write a cycle after a new segment
    clock_gate u_sync_gate (
        .clk        (clk),
        .enable     (segment_write | !reset_done),
        .test_enable(test_mode),
        .gated_clk  (sync_clock)
    );

    always_ff @(posedge sync_clock or negedge rst_n) begin
        if (!rst_n) begin
            sync_table <= '0;
        end else if (segment_write) begin
            sync_table[segment_write_index] <= segment_write_offset;
        end
    end

    // Count the staged bits, with the batch being placed, behind the oldest unwritten word
    assign occupancy = ring_end[9:0] + {1'b0, batch_length} - {written_word[3:0], 6'd0};

    // Read the entry of the first segment that starts at or after the read pointer
    assign decode_segment = read_pointer[10:7] + {3'd0, read_pointer[6:0] != 7'd0};
    assign sync_offset = sync_table[decode_segment];

    assign empty = merge_idle & ~intent_a;
    assign full = distance[10];

endmodule
