// Record merge and tags

module trace_merge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic [3:0]       rec_valid,
    input  logic [3:0][71:0] rec_data,
    input  logic [3:0][6:0]  rec_len,
    input  logic [3:0][15:0] rec_delta,
    output logic [3:0]       rec_ready,
    input  logic [3:0]       lane_enable,
    input  logic             flush,
    input  logic [9:0]       occupancy,
    output logic [3:0]       discard,
    output logic             idle,
    output logic [3:0]       item_valid,
    output logic [3:0][92:0] item_data,
    output logic [3:0][8:0]  item_offset,
    output logic [1:0]       item_order,
    output logic [8:0]       batch_length
);

    // Lane output registers, a head and a spare entry per lane
    logic [3:0]       head_valid;
    logic [3:0]       spare_valid;
    logic [3:0][71:0] head_data;
    logic [3:0][15:0] head_delta;
    logic [3:0][1:0]  head_code;
    logic [3:0][6:0]  head_length;
    logic [3:0][3:0]  head_units;

    logic [3:0][1:0]  arrival_code;
    logic [3:0][6:0]  arrival_length;
    logic [3:0][3:0]  arrival_units;
    logic [3:0]       push;
    logic [3:0]       pop;
    logic [3:0]       load_head;
    logic [3:0]       load_spare;
    logic [3:0]       head_valid_next;
    logic [3:0]       spare_valid_next;
    logic [3:0]       head_clock;
    logic [3:0]       spare_clock;
    logic [3:0]       head_loaded;
    logic [3:0]       item_clock;

    // Take stage
    logic [1:0]       order;
    logic [3:0]       discarding;
    logic [3:0]       offered;
    logic [3:0][6:0]  offered_length;
    logic [3:0][3:0]  offered_units;
    logic [3:0]       turn_valid;
    logic [3:0][6:0]  turn_length;
    logic [3:0][3:0]  turn_units;
    logic [6:0]       room_units;
    logic [4:0][5:0]  units_ahead;
    logic [4:0][8:0]  offset_ahead;
    logic [3:0]       turn_fits;
    logic [3:0]       turn_taken;
    logic [3:0]       turn_refused;
    logic [3:0]       take;
    logic [3:0][8:0]  lane_offset;
    logic [8:0]       batch_next;
    logic [1:0]       order_next;
    logic [3:0][92:0] tag_item;

    // Code the delta and size the item as it arrives, also in whole bytes
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (rec_delta[lane] == 16'd2) begin
                arrival_code[lane] = 2'd0;
                arrival_length[lane] = rec_len[lane] + 7'd3;
                arrival_units[lane] = 4'((rec_len[lane] + 7'd10) >> 3);
            end else if (rec_delta[lane] < 16'd16) begin
                arrival_code[lane] = 2'd1;
                arrival_length[lane] = rec_len[lane] + 7'd8;
                arrival_units[lane] = 4'((rec_len[lane] + 7'd15) >> 3);
            end else if (rec_delta[lane] < 16'd256) begin
                arrival_code[lane] = 2'd2;
                arrival_length[lane] = rec_len[lane] + 7'd13;
                arrival_units[lane] = 4'((rec_len[lane] + 7'd20) >> 3);
            end else begin
                arrival_code[lane] = 2'd3;
                arrival_length[lane] = rec_len[lane] + 7'd21;
                arrival_units[lane] = 4'((rec_len[lane] + 7'd28) >> 3);
            end
        end
    end

    // Move entries between port, spare and head
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            push[lane] = rec_valid[lane] & rec_ready[lane];
            load_head[lane] = (~head_valid[lane] | pop[lane]) & (spare_valid[lane] | push[lane]);
            load_spare[lane] = push[lane] & head_valid[lane] & ~pop[lane];
            head_valid_next[lane] = spare_valid[lane] | push[lane] | (head_valid[lane] & ~pop[lane]);
            spare_valid_next[lane] = spare_valid[lane] ? ~pop[lane] : load_spare[lane];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= '0;
            spare_valid <= '0;
            rec_ready <= '0;
        end else begin
            head_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            rec_ready <= ~(head_valid_next & spare_valid_next);
        end
    end

    // Gate the entry clocks on load, since the library has no enable flip-flop
    for (genvar lane = 0; lane < 4; lane++) begin : g_entry
        clock_gate u_head_gate (
            .clk        (clk),
            .enable     (load_head[lane]),
            .test_enable(test_mode),
            .gated_clk  (head_clock[lane])
        );

        clock_gate u_spare_gate (
            .clk        (clk),
            .enable     (load_spare[lane]),
            .test_enable(test_mode),
            .gated_clk  (spare_clock[lane])
        );

        logic [71:0] spare_data_q;
        logic [15:0] spare_delta_q;
        logic [1:0]  spare_code_q;
        logic [6:0]  spare_length_q;
        logic [3:0]  spare_units_q;
        logic [71:0] head_data_q;
        logic [15:0] head_delta_q;
        logic [1:0]  head_code_q;
        logic [6:0]  head_length_q;
        logic [3:0]  head_units_q;

        always_ff @(posedge spare_clock[lane]) begin
            spare_data_q <= rec_data[lane];
            spare_delta_q <= rec_delta[lane];
            spare_code_q <= arrival_code[lane];
            spare_length_q <= arrival_length[lane];
            spare_units_q <= arrival_units[lane];
        end

        always_ff @(posedge head_clock[lane]) begin
            if (spare_valid[lane]) begin
                head_data_q <= spare_data_q;
                head_delta_q <= spare_delta_q;
                head_code_q <= spare_code_q;
                head_length_q <= spare_length_q;
                head_units_q <= spare_units_q;
            end else begin
                head_data_q <= rec_data[lane];
                head_delta_q <= rec_delta[lane];
                head_code_q <= arrival_code[lane];
                head_length_q <= arrival_length[lane];
                head_units_q <= arrival_units[lane];
            end
        end

        assign head_data[lane] = head_data_q;
        assign head_delta[lane] = head_delta_q;
        assign head_code[lane] = head_code_q;
        assign head_length[lane] = head_length_q;
        assign head_units[lane] = head_units_q;
    end

    // Offer heads in round-robin order, discarding disabled lanes under flush
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            discarding[lane] = flush & ~lane_enable[lane];
            offered[lane] = head_valid[lane] & ~discarding[lane];
            offered_length[lane] = offered[lane] ? head_length[lane] : 7'd0;
            offered_units[lane] = offered[lane] ? head_units[lane] : 4'd0;
        end
        for (int turn = 0; turn < 4; turn++) begin
            turn_valid[turn] = offered[2'(order + turn)];
            turn_length[turn] = offered_length[2'(order + turn)];
            turn_units[turn] = offered_units[2'(order + turn)];
        end
    end

    // Sum the lengths ahead of each turn, in whole bytes for the room and exactly for the offsets
    always_comb begin
        room_units = 7'((10'd512 - occupancy) >> 3);
        for (int turn = 0; turn < 5; turn++) begin
            units_ahead[turn] = 6'd0;
            offset_ahead[turn] = 9'd0;
            for (int ahead = 0; ahead < turn; ahead++) begin
                units_ahead[turn] = units_ahead[turn] + {2'd0, turn_units[ahead]};
                offset_ahead[turn] = offset_ahead[turn] + {2'd0, turn_length[ahead]};
            end
        end
    end

    // Take every turn whose item still fits, judged on whole bytes to keep the sums short
    always_comb begin
        for (int turn = 0; turn < 4; turn++) begin
            turn_fits[turn] = {1'b0, units_ahead[turn + 1]} <= room_units;
            turn_taken[turn] = turn_valid[turn] & turn_fits[turn];
            turn_refused[turn] = turn_valid[turn] & ~turn_fits[turn];
        end
        for (int lane = 0; lane < 4; lane++) begin
            take[lane] = turn_taken[2'(lane - order)];
            lane_offset[lane] = offset_ahead[2'(lane - order)];
            pop[lane] = head_valid[lane] & (take[lane] | discarding[lane]);
        end
    end

    // Sum the taken items into the batch length
    always_comb begin
        if (turn_fits[3]) begin
            batch_next = offset_ahead[4];
        end else if (turn_fits[2]) begin
            batch_next = offset_ahead[3];
        end else if (turn_fits[1]) begin
            batch_next = offset_ahead[2];
        end else if (turn_fits[0]) begin
            batch_next = offset_ahead[1];
        end else begin
            batch_next = 9'd0;
        end
    end

    // Lead with the first refused lane, else rotate after a take
    always_comb begin
        if (turn_refused[0]) begin
            order_next = order;
        end else if (turn_refused[1]) begin
            order_next = order + 2'd1;
        end else if (turn_refused[2]) begin
            order_next = order + 2'd2;
        end else if (turn_refused[3]) begin
            order_next = order + 2'd3;
        end else if (|turn_taken) begin
            order_next = order + 2'd1;
        end else begin
            order_next = order;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order <= 2'd0;
            item_valid <= '0;
            item_order <= 2'd0;
            batch_length <= 9'd0;
            discard <= '0;
        end else begin
            order <= order_next;
            item_valid <= take;
            item_order <= order;
            batch_length <= batch_next;
            discard <= head_valid & discarding;
        end
    end

    // Tag each head with its core ID and delta code
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            case (head_code[lane])
                2'd0: tag_item[lane] = {18'd0, head_data[lane], 1'b0, 2'(lane)};
                2'd1: tag_item[lane] = {13'd0, head_data[lane], head_delta[lane][3:0], 2'b01, 2'(lane)};
                2'd2: tag_item[lane] = {8'd0, head_data[lane], head_delta[lane][7:0], 3'b011, 2'(lane)};
                default: tag_item[lane] = {head_data[lane], head_delta[lane], 3'b111, 2'(lane)};
            endcase
        end
    end

    // Load an item register only after its head has changed, since the tag depends on the head alone
    // The flag has no reset, so that a head loaded at the last edge before a reset still reaches the item register.
    always_ff @(posedge clk) begin
        head_loaded <= load_head;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_item
        clock_gate u_item_gate (
            .clk        (clk),
            .enable     (head_loaded[lane]),
            .test_enable(test_mode),
            .gated_clk  (item_clock[lane])
        );

        logic [92:0] item_q;

        always_ff @(posedge item_clock[lane]) begin
            item_q <= tag_item[lane];
        end

        assign item_data[lane] = item_q;
    end

    always_ff @(posedge clk) begin
        item_offset <= lane_offset;
    end

    assign idle = ~|head_valid & ~|item_valid;

endmodule
