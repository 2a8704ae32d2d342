// AHB-Lite slave and registers

module ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        hsel,
    // Byte lanes, SEQ against NONSEQ and the upper write data carry no register bit
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [13:0] haddr,
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq,
    input  logic [3:0]  lane_idle,
    input  logic [3:0]  drop_strobe,
    output logic [3:0]  lane_enable,
    input  logic [3:0]  discard,
    output logic        flush,
    output logic        wrap,
    input  logic [10:0] written_word,
    input  logic [5:0]  written_bits,
    input  logic [10:0] read_pointer,
    input  logic [7:0]  sync_offset,
    input  logic        packer_empty,
    input  logic        buffer_full,
    output logic        read_pointer_write,
    output logic [10:0] read_pointer_data,
    output logic        read_request,
    output logic [10:0] read_address,
    input  logic        read_ready,
    input  logic [31:0] read_data,
    input  logic        read_busy,
    output logic        bist_start,
    output logic        bist_quiet,
    input  logic        bist_owns,
    input  logic        bist_done,
    input  logic [15:0] bist_cycles,
    input  logic [15:0] bist_fail
);

    localparam logic [3:0] CTRL = 4'd0;
    localparam logic [3:0] STATUS = 4'd1;
    localparam logic [3:0] WR_PTR = 4'd2;
    localparam logic [3:0] RD_PTR = 4'd3;
    localparam logic [3:0] SYNC = 4'd4;
    localparam logic [3:0] THRESHOLD = 4'd5;
    localparam logic [3:0] IRQ_ENABLE = 4'd6;
    localparam logic [3:0] IRQ_STATUS = 4'd7;
    localparam logic [3:0] BIST_CTRL = 4'd8;
    localparam logic [3:0] BIST_STATUS = 4'd9;
    localparam logic [3:0] BIST_CYCLES = 4'd10;
    localparam logic [3:0] UNMAPPED = 4'd11;

    // Address phase
    logic        transfer;
    logic        buffer_space;
    logic        register_space;
    logic [3:0]  address_index;
    logic        narrow;
    logic        address_error;

    // Data phase
    logic [3:0]  phase_index;
    logic        phase_write;
    logic        phase_buffer;
    logic        phase_error;
    logic        error_second;

    // Registers
    logic [3:0]  ctrl_enable;
    logic [10:0] threshold;
    logic [1:0]  irq_enable;
    logic        threshold_hit;
    logic        done_irq;
    logic        bist_finished;
    logic        bist_refused;
    logic [15:0] bist_flags;
    logic [3:0]  idle_seen;
    logic [3:0]  drop_seen;
    logic [3:0][31:0] drop_count;
    logic [3:0][1:0]  drop_increment;
    logic [3:0][8:0]  drop_low;
    logic [3:0][23:0] drop_high_next;
    logic        drop_event;
    logic        drop_irq;
    logic        drop_irq_enable;
    logic        drop_read;
    logic [3:0]  drop_change;
    logic [3:0]  drop_clock;
    logic        reset_done;

    logic [3:0]  ctrl_enable_next;
    logic        flush_next;
    logic [3:0]  lane_enable_next;
    logic [10:0] fill_level;
    logic        start_request;
    logic [31:0] register_value;

    // Decode the address phase
    always_comb begin
        transfer = hsel & htrans[1] & hready;
        buffer_space = ~haddr[13];
        register_space = haddr[13] & (haddr[12:6] == 7'd0);
        address_index = register_space ? haddr[5:2] : UNMAPPED;
        narrow = hsize != 3'd2;
        if (hwrite) begin
            address_error = buffer_space | ((address_index != UNMAPPED) & narrow);
        end else begin
            // A read issued during the data phase of an accepted BIST start is refused too, since BIST owns the macros from that edge
            address_error = buffer_space & (bist_owns | bist_start);
        end
        read_request = transfer & ~hwrite & buffer_space & ~bist_owns & ~bist_start;
        read_address = haddr[12:2];
    end

    // Track the data phase of register accesses, buffer reads and ERROR responses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_index <= UNMAPPED;
            phase_write <= 1'b0;
            phase_buffer <= 1'b0;
            phase_error <= 1'b0;
            error_second <= 1'b0;
        end else begin
            if (transfer) begin
                phase_index <= address_index;
            end
            phase_write <= transfer & hwrite & ~address_error;
            phase_buffer <= read_request | (phase_buffer & ~read_ready);
            phase_error <= transfer & address_error;
            error_second <= phase_error;
        end
    end

    assign hreadyout = ~phase_error & ~(phase_buffer & ~read_ready);
    assign hresp = phase_error | error_second;

    // Apply CTRL and hold the lane enables for BIST and flush
    always_comb begin
        ctrl_enable_next = ctrl_enable;
        flush_next = flush;
        if (phase_write & (phase_index == CTRL)) begin
            ctrl_enable_next = hwdata[3:0];
            flush_next = hwdata[4];
        end
        if (bist_owns) begin
            lane_enable_next = 4'd0;
        end else if (flush_next) begin
            lane_enable_next = lane_enable & ctrl_enable_next;
        end else begin
            lane_enable_next = ctrl_enable_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= 4'd0;
            flush <= 1'b0;
            wrap <= 1'b0;
            lane_enable <= 4'd0;
            threshold <= 11'd0;
            irq_enable <= 2'd0;
        end else begin
            ctrl_enable <= ctrl_enable_next;
            flush <= flush_next;
            lane_enable <= lane_enable_next;
            if (phase_write & (phase_index == CTRL)) begin
                wrap <= hwdata[5];
            end
            if (phase_write & (phase_index == THRESHOLD)) begin
                threshold <= hwdata[10:0];
            end
            if (phase_write & (phase_index == IRQ_ENABLE)) begin
                irq_enable <= hwdata[1:0];
            end
        end
    end

    assign read_pointer_write = phase_write & (phase_index == RD_PTR);
    assign read_pointer_data = hwdata[10:0];

    // Register the lane status strobes, which cross the die
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_seen <= 4'd0;
            drop_seen <= 4'd0;
        end else begin
            idle_seen <= lane_idle;
            drop_seen <= drop_strobe;
        end
    end

    // Count drops and flush discards, clearing on any write, with the upper carry selected
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            drop_increment[lane] = {1'b0, drop_seen[lane]} + {1'b0, discard[lane]};
            drop_low[lane] = {1'b0, drop_count[lane][7:0]} + {7'd0, drop_increment[lane]};
            drop_high_next[lane] = drop_count[lane][31:8] + 24'd1;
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

    // Clock a counter only on a drop, a discard or a write to it
    for (genvar lane = 0; lane < 4; lane++) begin : g_drop
        assign drop_change[lane] = drop_seen[lane] | discard[lane] | (phase_write & (phase_index == 4'(12 + lane)));

        clock_gate u_drop_gate (
            .clk        (clk),
            .enable     (drop_change[lane] | !reset_done),
            .test_enable(test_mode),
            .gated_clk  (drop_clock[lane])
        );

        logic [31:0] count_q;

        always_ff @(posedge drop_clock[lane] or negedge rst_n) begin
            if (!rst_n) begin
                count_q <= '0;
            end else if (phase_write & (phase_index == 4'(12 + lane))) begin
                count_q <= {30'd0, drop_increment[lane]};
            end else begin
                count_q <= {drop_low[lane][8] ? drop_high_next[lane] : count_q[31:8], drop_low[lane][7:0]};
            end
        end

        assign drop_count[lane] = count_q;
    end

    // Flag drops and flush discards for the interrupt, a new one winning over a clear
    assign drop_event = |(drop_seen | discard);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_irq <= 1'b0;
            drop_irq_enable <= 1'b0;
        end else begin
            if (drop_event) begin
                drop_irq <= 1'b1;
            end else if (phase_write & (phase_index == IRQ_STATUS) & hwdata[2]) begin
                drop_irq <= 1'b0;
            end
            if (phase_write & (phase_index == IRQ_ENABLE)) begin
                drop_irq_enable <= hwdata[2];
            end
        end
    end

    // Start BIST only with the lanes off and idle, the packer empty and no buffer read. The lanes' own idle flags
    // count as well as the registered ones: a lane that sampled a record or its rising enable in the cycle before
    // the start's data phase is busy in its own flag, while the registered flag still shows the cycle before.
    always_comb begin
        start_request = phase_write & (phase_index == BIST_CTRL) & hwdata[0];
        bist_quiet = (lane_enable == 4'd0) & (idle_seen == 4'hF) & (lane_idle == 4'hF) & packer_empty;
        bist_start = start_request & bist_quiet & ~read_busy & ~bist_owns;
    end

    // Compare the fill level with the threshold, and keep the BIST results
    assign fill_level = written_word - read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_hit <= 1'b0;
            done_irq <= 1'b0;
            bist_finished <= 1'b0;
            bist_refused <= 1'b0;
            bist_flags <= 16'd0;
        end else begin
            threshold_hit <= (threshold != 11'd0) & (fill_level >= threshold);
            if (bist_done) begin
                done_irq <= 1'b1;
            end else if (phase_write & (phase_index == IRQ_STATUS) & hwdata[1]) begin
                done_irq <= 1'b0;
            end
            if (bist_start) begin
                bist_finished <= 1'b0;
                bist_refused <= 1'b0;
                bist_flags <= 16'd0;
            end else begin
                if (start_request) begin
                    bist_refused <= 1'b1;
                end
                if (bist_done) begin
                    bist_finished <= 1'b1;
                    bist_flags <= bist_fail;
                end
            end
        end
    end

    assign irq = (threshold_hit & irq_enable[0]) | (done_irq & irq_enable[1]) | (drop_irq & drop_irq_enable);

    // Read the register of the data phase
    always_comb begin
        case (phase_index)
            CTRL: register_value = {26'd0, wrap, flush, ctrl_enable};
            STATUS: register_value = {21'd0, lane_enable, bist_owns, buffer_full, packer_empty, idle_seen};
            WR_PTR: register_value = {10'd0, written_bits, 5'd0, written_word};
            RD_PTR: register_value = {8'd0, sync_offset, 5'd0, read_pointer};
            SYNC: register_value = {24'd0, sync_offset};
            THRESHOLD: register_value = {21'd0, threshold};
            IRQ_ENABLE: register_value = {30'd0, irq_enable};
            IRQ_STATUS: register_value = {30'd0, done_irq, threshold_hit};
            BIST_STATUS: register_value = {13'd0, bist_owns, bist_refused, bist_finished, bist_flags};
            BIST_CYCLES: register_value = {16'd0, bist_cycles};
            4'd12: register_value = drop_count[0];
            4'd13: register_value = drop_count[1];
            4'd14: register_value = drop_count[2];
            4'd15: register_value = drop_count[3];
            default: register_value = 32'd0;
        endcase
    end

    // OR bit 2 of IRQ_STATUS or IRQ_ENABLE into the register read
    assign drop_read = ((phase_index == IRQ_STATUS) & drop_irq) | ((phase_index == IRQ_ENABLE) & drop_irq_enable);

    // Merge the buffer's word and the register read without a select, since a buffer read's data phase has no register
    // index and the buffer drives 0 outside that phase
    assign hrdata = read_data | register_value | {29'd0, drop_read, 2'd0};

endmodule
