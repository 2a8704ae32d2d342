// Clock gating checks of the top
// test_mode opens every clock gate, and the block is reset after scan before functional use, so each check compares
// only with test_mode at 0 and, after a cycle with test_mode at 1, only from the next reset on. A check that arms at a
// load of its register arms again at the first load after a reset or after a cycle with test_mode at 1.

// Ring, partial masks and SYNC table
module top_packer_checks (
    input logic             clk,
    input logic             rst_n,
    input logic             test_mode,
    input logic [7:0][63:0] ring,
    input logic [7:0][63:0] placed,
    input logic [7:0]       release_slot,
    input logic [16:0]      ring_end,
    input logic [5:0]       end_bits_next,
    input logic [63:0]      partial_mask_west,
    input logic [63:0]      partial_mask_east,
    input logic             segment_write,
    input logic [3:0]       segment_write_index,
    input logic [7:0]       segment_write_offset,
    input logic [15:0][7:0] sync_table
);

    bit               reset_seen = 1'b0;
    logic [7:0][63:0] ring_reference;
    logic [63:0]      mask_reference;
    logic [63:0]      mask_decode;
    logic [15:0][7:0] sync_reference;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else if (test_mode) begin
            reset_seen <= 1'b0;
        end
    end

    // Load the references on every edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_reference <= '0;
            mask_reference <= '0;
            sync_reference <= '0;
        end else begin
            for (int slot = 0; slot < 8; slot++) begin
                ring_reference[slot] <= (release_slot[slot] ? 64'd0 : ring_reference[slot]) | placed[slot];
            end
            mask_reference <= ~(64'hFFFF_FFFF_FFFF_FFFF << end_bits_next);
            if (segment_write) begin
                sync_reference[segment_write_index] <= segment_write_offset;
            end
        end
    end

    assign mask_decode = ~(64'hFFFF_FFFF_FFFF_FFFF << ring_end[5:0]);

    // Compare between the edges
    always @(negedge clk) begin
        if (rst_n && reset_seen && !test_mode) begin
            for (int slot = 0; slot < 8; slot++) begin
                assert (ring[slot] == ring_reference[slot])
                else $error("ring gate: slot %0d holds %h, always clocked %h", slot, ring[slot], ring_reference[slot]);
            end
            assert (partial_mask_west == mask_reference && partial_mask_east == mask_reference)
            else $error("partial mask gate: west %h east %h, always clocked %h", partial_mask_west, partial_mask_east,
                        mask_reference);
            assert (partial_mask_west == mask_decode && partial_mask_east == mask_decode)
            else $error("partial mask decode: west %h east %h, ring end %0d decodes to %h", partial_mask_west,
                        partial_mask_east, ring_end[5:0], mask_decode);
            assert (sync_table == sync_reference)
            else $error("sync table gate: table %h, always clocked %h", sync_table, sync_reference);
        end
    end

endmodule

// Buffer SRAM read registers
module top_buffer_checks (
    input logic             clk,
    input logic             rst_n,
    input logic             test_mode,
    input logic [3:0]       sram_men,
    input logic [3:0]       read_enable,
    input logic [3:0]       bist_en,
    input logic [3:0]       bist_men,
    input logic [3:0]       bist_ren,
    input logic [3:0][63:0] sram_dout,
    input logic [3:0][63:0] data_out
);

    logic [3:0]       read_at_pins;
    bit   [3:0]       read_seen = '0;
    bit   [3:0]       armed = '0;
    logic [3:0][63:0] data_reference;

    // Decode each macro's read from its pins, on whichever port is selected
    always_comb begin
        for (int sram = 0; sram < 4; sram++) begin
            read_at_pins[sram] = bist_en[sram] ? (bist_men[sram] & bist_ren[sram]) : (sram_men[sram] & read_enable[sram]);
        end
    end

    // Arm each compare at the edge after the macro's first read from a reset or from a cycle with test_mode at 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n || test_mode) begin
            read_seen <= '0;
            armed <= '0;
        end else begin
            read_seen <= read_at_pins;
            armed <= armed | read_seen;
        end
    end

    always_ff @(posedge clk) begin
        data_reference <= sram_dout;
    end

    always @(negedge clk) begin
        for (int sram = 0; sram < 4; sram++) begin
            if (armed[sram] && rst_n && !test_mode) begin
                assert (data_out[sram] == data_reference[sram])
                else $error("data out gate: SRAM %0d register %h, always clocked %h", sram, data_out[sram],
                            data_reference[sram]);
            end
        end
    end

endmodule

// Merge item registers
module top_merge_checks (
    input logic             clk,
    input logic             rst_n,
    input logic             test_mode,
    input logic [3:0]       load_head,
    input logic [3:0][92:0] tag_item,
    input logic [3:0][92:0] item_data
);

    bit   [3:0]       head_seen = '0;
    bit   [3:0]       armed = '0;
    logic [3:0][92:0] item_reference;

    // Arm each compare at the edge after the lane's first head load from a reset or from a cycle with test_mode at 1
    // A reset clears the heads but not the item registers, and test_mode loads the heads at every edge, so an item
    // register holds the last loaded head's tag until the next head load reloads it; until then it is not used.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n || test_mode) begin
            head_seen <= '0;
            armed <= '0;
        end else begin
            head_seen <= head_seen | load_head;
            armed <= head_seen;
        end
    end

    always_ff @(posedge clk) begin
        item_reference <= tag_item;
    end

    always @(negedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (armed[lane] && rst_n && !test_mode) begin
                assert (item_data[lane] == item_reference[lane])
                else $error("item gate: lane %0d item %h, always clocked %h", lane, item_data[lane],
                            item_reference[lane]);
            end
        end
    end

endmodule

// Drop counters and the register read of a buffer read
module top_ahb_checks (
    input logic             clk,
    input logic             rst_n,
    input logic             test_mode,
    input logic             phase_write,
    input logic [3:0]       phase_index,
    input logic             phase_buffer,
    input logic [3:0][1:0]  drop_increment,
    input logic [3:0][31:0] drop_count,
    input logic [31:0]      register_value,
    input logic             drop_read
);

    bit               reset_seen = 1'b0;
    logic [3:0][31:0] count_reference;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
            count_reference <= '0;
        end else begin
            if (test_mode) begin
                reset_seen <= 1'b0;
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (phase_write & (phase_index == 4'(12 + lane))) begin
                    count_reference[lane] <= {30'd0, drop_increment[lane]};
                end else begin
                    count_reference[lane] <= count_reference[lane] + {30'd0, drop_increment[lane]};
                end
            end
        end
    end

    always @(negedge clk) begin
        if (rst_n && reset_seen && !test_mode) begin
            for (int lane = 0; lane < 4; lane++) begin
                assert (drop_count[lane] == count_reference[lane])
                else $error("drop count gate: lane %0d count %0d, always clocked %0d", lane, drop_count[lane],
                            count_reference[lane]);
            end
            if (phase_buffer) begin
                assert (register_value == 32'd0 && !drop_read)
                else $error("register read in a buffer read: register index %0d reads %h, drop bit %b", phase_index,
                            register_value, drop_read);
            end
        end
    end

endmodule

// Memory test commands
module top_mbist_checks (
    input logic            clk,
    input logic            rst_n,
    input logic            test_mode,
    input logic            command_en,
    input logic            command_men,
    input logic            command_wen,
    input logic            command_ren,
    input logic [7:0]      command_addr,
    input logic            command_data,
    input logic [4:0]      bist_en,
    input logic [4:0]      bist_men,
    input logic [4:0]      bist_wen,
    input logic [4:0]      bist_ren,
    input logic [4:0][7:0] bist_addr,
    input logic [4:0]      bist_data
);

    bit          reset_seen = 1'b0;
    logic [12:0] command_reference;
    logic [12:0] command_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
            command_reference <= '0;
        end else begin
            if (test_mode) begin
                reset_seen <= 1'b0;
            end
            command_reference <= {command_en, command_men, command_wen, command_ren, command_addr, command_data};
        end
    end

    // Compare every copy
    always @(negedge clk) begin
        if (rst_n && reset_seen && !test_mode) begin
            for (int copy = 0; copy < 5; copy++) begin
                command_held = {bist_en[copy], bist_men[copy], bist_wen[copy], bist_ren[copy], bist_addr[copy],
                                bist_data[copy]};
                assert (command_held == command_reference)
                else $error("bist command gate: copy %0d holds %h, always clocked %h", copy, command_held,
                            command_reference);
            end
        end
    end

endmodule

bind trace_packer top_packer_checks u_gating_checks (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .ring                (ring),
    .placed              (placed),
    .release_slot        (release_slot),
    .ring_end            (ring_end),
    .end_bits_next       (end_bits_next),
    .partial_mask_west   (partial_mask_west),
    .partial_mask_east   (partial_mask_east),
    .segment_write       (segment_write),
    .segment_write_index (segment_write_index),
    .segment_write_offset(segment_write_offset),
    .sync_table          (sync_table)
);

bind trace_buffer top_buffer_checks u_gating_checks (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sram_men   (sram_men),
    .read_enable(read_enable),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_ren   (bist_ren),
    .sram_dout  (sram_dout),
    .data_out   (data_out)
);

bind trace_merge top_merge_checks u_gating_checks (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .load_head(load_head),
    .tag_item (tag_item),
    .item_data(item_data)
);

bind ahb_slave top_ahb_checks u_gating_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .phase_write   (phase_write),
    .phase_index   (phase_index),
    .phase_buffer  (phase_buffer),
    .drop_increment(drop_increment),
    .drop_count    (drop_count),
    .register_value(register_value),
    .drop_read     (drop_read)
);

bind mbist_controller top_mbist_checks u_gating_checks (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .command_en  (command_en),
    .command_men (command_men),
    .command_wen (command_wen),
    .command_ren (command_ren),
    .command_addr(command_addr),
    .command_data(command_data),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data)
);
