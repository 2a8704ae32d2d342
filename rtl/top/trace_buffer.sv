// Trace buffer SRAMs and read port

module trace_buffer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic [3:0]       write_intent,
    output logic [3:0]       write_block,
    input  logic [3:0]       write_enable,
    input  logic [3:0][7:0]  write_row,
    input  logic [3:0][63:0] write_data,
    input  logic [3:0][63:0] write_mask,
    input  logic             read_request,
    input  logic [10:0]      read_address,
    output logic             read_ready,
    output logic [31:0]      read_data,
    output logic             read_busy,
    input  logic [3:0]       bist_en,
    input  logic [3:0]       bist_men,
    input  logic [3:0]       bist_wen,
    input  logic [3:0]       bist_ren,
    input  logic [3:0][7:0]  bist_addr,
    input  logic [3:0][63:0] bist_din,
    input  logic [3:0][63:0] bist_bm,
    output logic [3:0][63:0] data_out
);

    logic             read_pending;
    logic             read_waited;
    logic             read_issued;
    logic [1:0]       read_sram;
    logic [7:0]       read_row;
    logic [7:0]       read_view;
    logic             read_grant;
    logic [3:0]       read_enable;
    logic [3:0]       sram_men;
    logic [3:0][7:0]  sram_addr;
    logic [3:0][63:0] sram_dout;
    logic [3:0]       sram_read_taken;
    logic [3:0]       read_returned;
    logic [3:0]       data_out_clock;

    // Let the packer keep its slot for one cycle, then yield it to the read
    always_comb begin
        read_grant = read_pending & (read_waited | ~write_intent[read_sram]);
        read_enable = '0;
        read_enable[read_sram] = read_grant;
        write_block = read_enable;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_waited <= 1'b0;
            read_issued <= 1'b0;
            read_ready <= 1'b0;
            read_sram <= 2'd0;
            read_row <= 8'd0;
            read_view <= 8'd0;
        end else begin
            read_pending <= read_request | (read_pending & ~read_grant);
            read_waited <= read_pending & ~read_grant;
            read_issued <= read_grant;
            read_ready <= read_issued;
            if (read_request) begin
                read_sram <= read_address[2:1];
                read_row <= read_address[10:3];
            end
            if (read_request) begin
                read_view <= 8'd1 << read_address[2:0];
            end else if (read_ready) begin
                read_view <= 8'd0;
            end
        end
    end

    // Share each SRAM port between the read and the packer's write
    always_comb begin
        for (int sram = 0; sram < 4; sram++) begin
            sram_men[sram] = read_enable[sram] | write_enable[sram];
            sram_addr[sram] = read_enable[sram] ? read_row : write_row[sram];
        end
    end

    // Buffer SRAMs, word w in SRAM w modulo 4
    sram_256x64 u_sram0 (
        .clk      (clk),
        .men      (sram_men[0]),
        .wen      (write_enable[0]),
        .ren      (read_enable[0]),
        .addr     (sram_addr[0]),
        .din      (write_data[0]),
        .bm       (write_mask[0]),
        .dout     (sram_dout[0]),
        .bist_en  (bist_en[0]),
        .bist_men (bist_men[0]),
        .bist_wen (bist_wen[0]),
        .bist_ren (bist_ren[0]),
        .bist_addr(bist_addr[0]),
        .bist_din (bist_din[0]),
        .bist_bm  (bist_bm[0])
    );

    sram_256x64 u_sram1 (
        .clk      (clk),
        .men      (sram_men[1]),
        .wen      (write_enable[1]),
        .ren      (read_enable[1]),
        .addr     (sram_addr[1]),
        .din      (write_data[1]),
        .bm       (write_mask[1]),
        .dout     (sram_dout[1]),
        .bist_en  (bist_en[1]),
        .bist_men (bist_men[1]),
        .bist_wen (bist_wen[1]),
        .bist_ren (bist_ren[1]),
        .bist_addr(bist_addr[1]),
        .bist_din (bist_din[1]),
        .bist_bm  (bist_bm[1])
    );

    sram_256x64 u_sram2 (
        .clk      (clk),
        .men      (sram_men[2]),
        .wen      (write_enable[2]),
        .ren      (read_enable[2]),
        .addr     (sram_addr[2]),
        .din      (write_data[2]),
        .bm       (write_mask[2]),
        .dout     (sram_dout[2]),
        .bist_en  (bist_en[2]),
        .bist_men (bist_men[2]),
        .bist_wen (bist_wen[2]),
        .bist_ren (bist_ren[2]),
        .bist_addr(bist_addr[2]),
        .bist_din (bist_din[2]),
        .bist_bm  (bist_bm[2])
    );

    sram_256x64 u_sram3 (
        .clk      (clk),
        .men      (sram_men[3]),
        .wen      (write_enable[3]),
        .ren      (read_enable[3]),
        .addr     (sram_addr[3]),
        .din      (write_data[3]),
        .bm       (write_mask[3]),
        .dout     (sram_dout[3]),
        .bist_en  (bist_en[3]),
        .bist_men (bist_men[3]),
        .bist_wen (bist_wen[3]),
        .bist_ren (bist_ren[3]),
        .bist_addr(bist_addr[3]),
        .bist_din (bist_din[3]),
        .bist_bm  (bist_bm[3])
    );

    // Note each read that a macro takes at its pins, from either port
    always_comb begin
        for (int sram = 0; sram < 4; sram++) begin
            sram_read_taken[sram] = bist_en[sram] ? bist_men[sram] & bist_ren[sram] : sram_men[sram] & read_enable[sram];
        end
    end

    // The flag has no reset, so that a read taken at the last edge before a reset still reaches data out
    always_ff @(posedge clk) begin
        read_returned <= sram_read_taken;
    end

    // Register data out with no logic in front, since clock to output is 5.3 ns
    // The macro's output changes only after a read, so each register loads at the edge after one. The memory test
    // compares these registers too, so its reads open the gate in the same way.
    for (genvar sram = 0; sram < 4; sram++) begin : g_data_out
        clock_gate u_data_out_gate (
            .clk        (clk),
            .enable     (read_returned[sram]),
            .test_enable(test_mode),
            .gated_clk  (data_out_clock[sram])
        );

        always_ff @(posedge data_out_clock[sram]) begin
            data_out[sram] <= sram_dout[sram];
        end
    end

    // Select the word of the read's data phase, one bit of read_view for each SRAM half, and 0 outside that phase.
    // The one-hot select keeps the select's decode off the read data's path to the south pins.
    always_comb begin
        read_data = '0;
        for (int half = 0; half < 8; half++) begin
            read_data |= {32{read_view[half]}} & data_out[half / 2][32 * (half % 2) +: 32];
        end
    end

    assign read_busy = read_pending | read_issued | read_ready;

endmodule
