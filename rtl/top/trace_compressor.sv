// Trace compressor top

module trace_compressor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        trace0_valid,
    input  logic [31:0] trace0_pc,
    input  logic [31:0] trace0_addr,
    input  logic [31:0] trace0_data,
    input  logic [1:0]  trace0_size,
    input  logic        trace0_write,
    input  logic        trace1_valid,
    input  logic [31:0] trace1_pc,
    input  logic [31:0] trace1_addr,
    input  logic [31:0] trace1_data,
    input  logic [1:0]  trace1_size,
    input  logic        trace1_write,
    input  logic        trace2_valid,
    input  logic [31:0] trace2_pc,
    input  logic [31:0] trace2_addr,
    input  logic [31:0] trace2_data,
    input  logic [1:0]  trace2_size,
    input  logic        trace2_write,
    input  logic        trace3_valid,
    input  logic [31:0] trace3_pc,
    input  logic [31:0] trace3_addr,
    input  logic [31:0] trace3_data,
    input  logic [1:0]  trace3_size,
    input  logic        trace3_write,
    input  logic        hsel,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [13:0] haddr,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq,
    input  logic        scan_en,
    input  logic        test_mode,
    // The top's own chains (bits 32 to 39) are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [39:0] scan_out
);

    // Lane side
    logic [3:0]       lane_enable;
    logic             lane_restart;
    logic [3:0]       lane_idle;
    logic [3:0]       drop_strobe;
    logic [3:0]       rec_valid;
    logic [3:0][71:0] rec_data;
    logic [3:0][6:0]  rec_len;
    logic [3:0][15:0] rec_delta;
    logic [3:0]       rec_ready;

    // Merge to packer
    logic             flush;
    logic             wrap;
    logic [3:0]       discard;
    logic             merge_idle;
    logic [3:0]       item_valid;
    logic [3:0][92:0] item_data;
    logic [3:0][8:0]  item_offset;
    logic [1:0]       item_order;
    logic [8:0]       batch_length;
    logic [9:0]       occupancy;

    // Packer to buffer and registers
    logic [3:0]       write_intent;
    logic [3:0]       write_block;
    logic [3:0]       write_enable;
    logic [3:0][7:0]  write_row;
    logic [3:0][63:0] write_data;
    logic [3:0][63:0] write_mask;
    logic [10:0]      written_word;
    logic [5:0]       written_bits;
    logic [10:0]      read_pointer;
    logic             read_pointer_write;
    logic [10:0]      read_pointer_data;
    logic [7:0]       sync_offset;
    logic             packer_empty;
    logic             buffer_full;

    // Buffer read port
    logic             read_request;
    logic [10:0]      read_address;
    logic             read_ready;
    logic [31:0]      read_data;
    logic             read_busy;

    // Memory BIST
    logic             bist_start;
    logic             bist_quiet;
    logic             bist_owns;
    logic             bist_done;
    logic [15:0]      bist_cycles;
    logic [15:0]      bist_fail;
    logic [4:0]       bist_en;
    logic [4:0]       bist_men;
    logic [4:0]       bist_wen;
    logic [4:0]       bist_ren;
    logic [4:0][7:0]  bist_addr;
    logic [4:0]       bist_data;
    logic [4:0]       bist_clear;
    logic [3:0]       sram_bist_en;
    logic [3:0]       sram_bist_men;
    logic [3:0]       sram_bist_wen;
    logic [3:0]       sram_bist_ren;
    logic [3:0][7:0]  sram_bist_addr;
    logic [3:0][63:0] sram_bist_din;
    logic [3:0][63:0] sram_bist_bm;
    logic [3:0][63:0] sram_read;

    // Lanes, core N to lane N
    trace_lane u_lane0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .trace_valid (trace0_valid),
        .trace_pc    (trace0_pc),
        .trace_addr  (trace0_addr),
        .trace_data  (trace0_data),
        .trace_size  (trace0_size),
        .trace_write (trace0_write),
        .lane_enable (lane_enable[0]),
        .lane_restart(lane_restart),
        .lane_idle   (lane_idle[0]),
        .drop_strobe (drop_strobe[0]),
        .rec_valid   (rec_valid[0]),
        .rec_data    (rec_data[0]),
        .rec_len     (rec_len[0]),
        .rec_delta   (rec_delta[0]),
        .rec_ready   (rec_ready[0]),
        .bist_en     (bist_en[0]),
        .bist_men    (bist_men[0]),
        .bist_wen    (bist_wen[0]),
        .bist_ren    (bist_ren[0]),
        .bist_addr   (bist_addr[0]),
        .bist_data   (bist_data[0]),
        .bist_clear  (bist_clear[0]),
        .bist_fail   (bist_fail[2:0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:0]),
        .scan_out    (scan_out[7:0])
    );

    trace_lane u_lane1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .trace_valid (trace1_valid),
        .trace_pc    (trace1_pc),
        .trace_addr  (trace1_addr),
        .trace_data  (trace1_data),
        .trace_size  (trace1_size),
        .trace_write (trace1_write),
        .lane_enable (lane_enable[1]),
        .lane_restart(lane_restart),
        .lane_idle   (lane_idle[1]),
        .drop_strobe (drop_strobe[1]),
        .rec_valid   (rec_valid[1]),
        .rec_data    (rec_data[1]),
        .rec_len     (rec_len[1]),
        .rec_delta   (rec_delta[1]),
        .rec_ready   (rec_ready[1]),
        .bist_en     (bist_en[1]),
        .bist_men    (bist_men[1]),
        .bist_wen    (bist_wen[1]),
        .bist_ren    (bist_ren[1]),
        .bist_addr   (bist_addr[1]),
        .bist_data   (bist_data[1]),
        .bist_clear  (bist_clear[1]),
        .bist_fail   (bist_fail[5:3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:8]),
        .scan_out    (scan_out[15:8])
    );

    trace_lane u_lane2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .trace_valid (trace2_valid),
        .trace_pc    (trace2_pc),
        .trace_addr  (trace2_addr),
        .trace_data  (trace2_data),
        .trace_size  (trace2_size),
        .trace_write (trace2_write),
        .lane_enable (lane_enable[2]),
        .lane_restart(lane_restart),
        .lane_idle   (lane_idle[2]),
        .drop_strobe (drop_strobe[2]),
        .rec_valid   (rec_valid[2]),
        .rec_data    (rec_data[2]),
        .rec_len     (rec_len[2]),
        .rec_delta   (rec_delta[2]),
        .rec_ready   (rec_ready[2]),
        .bist_en     (bist_en[2]),
        .bist_men    (bist_men[2]),
        .bist_wen    (bist_wen[2]),
        .bist_ren    (bist_ren[2]),
        .bist_addr   (bist_addr[2]),
        .bist_data   (bist_data[2]),
        .bist_clear  (bist_clear[2]),
        .bist_fail   (bist_fail[8:6]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[23:16]),
        .scan_out    (scan_out[23:16])
    );

    trace_lane u_lane3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .trace_valid (trace3_valid),
        .trace_pc    (trace3_pc),
        .trace_addr  (trace3_addr),
        .trace_data  (trace3_data),
        .trace_size  (trace3_size),
        .trace_write (trace3_write),
        .lane_enable (lane_enable[3]),
        .lane_restart(lane_restart),
        .lane_idle   (lane_idle[3]),
        .drop_strobe (drop_strobe[3]),
        .rec_valid   (rec_valid[3]),
        .rec_data    (rec_data[3]),
        .rec_len     (rec_len[3]),
        .rec_delta   (rec_delta[3]),
        .rec_ready   (rec_ready[3]),
        .bist_en     (bist_en[3]),
        .bist_men    (bist_men[3]),
        .bist_wen    (bist_wen[3]),
        .bist_ren    (bist_ren[3]),
        .bist_addr   (bist_addr[3]),
        .bist_data   (bist_data[3]),
        .bist_clear  (bist_clear[3]),
        .bist_fail   (bist_fail[11:9]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[31:24]),
        .scan_out    (scan_out[31:24])
    );

    // Merge and packer
    trace_merge u_merge (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .rec_len     (rec_len),
        .rec_delta   (rec_delta),
        .rec_ready   (rec_ready),
        .lane_enable (lane_enable),
        .flush       (flush),
        .occupancy   (occupancy),
        .discard     (discard),
        .idle        (merge_idle),
        .item_valid  (item_valid),
        .item_data   (item_data),
        .item_offset (item_offset),
        .item_order  (item_order),
        .batch_length(batch_length)
    );

    trace_packer u_packer (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .wrap              (wrap),
        .item_valid        (item_valid),
        .item_data         (item_data),
        .item_offset       (item_offset),
        .item_order        (item_order),
        .batch_length      (batch_length),
        .merge_idle        (merge_idle),
        .occupancy         (occupancy),
        .read_pointer_write(read_pointer_write),
        .read_pointer_data (read_pointer_data),
        .write_intent      (write_intent),
        .write_block       (write_block),
        .write_enable      (write_enable),
        .write_row         (write_row),
        .write_data        (write_data),
        .write_mask        (write_mask),
        .written_word      (written_word),
        .written_bits      (written_bits),
        .read_pointer      (read_pointer),
        .sync_offset       (sync_offset),
        .lane_restart      (lane_restart),
        .empty             (packer_empty),
        .full              (buffer_full)
    );

    // Trace buffer
    trace_buffer u_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .write_intent(write_intent),
        .write_block (write_block),
        .write_enable(write_enable),
        .write_row   (write_row),
        .write_data  (write_data),
        .write_mask  (write_mask),
        .read_request(read_request),
        .read_address(read_address),
        .read_ready  (read_ready),
        .read_data   (read_data),
        .read_busy   (read_busy),
        .bist_en     (sram_bist_en),
        .bist_men    (sram_bist_men),
        .bist_wen    (sram_bist_wen),
        .bist_ren    (sram_bist_ren),
        .bist_addr   (sram_bist_addr),
        .bist_din    (sram_bist_din),
        .bist_bm     (sram_bist_bm),
        .data_out    (sram_read)
    );

    // Buffer SRAM test
    lane_bist #(
        .MACROS(4)
    ) u_buffer_bist (
        .clk        (clk),
        .rst_n      (rst_n),
        .bist_en    (bist_en[4]),
        .bist_men   (bist_men[4]),
        .bist_wen   (bist_wen[4]),
        .bist_ren   (bist_ren[4]),
        .bist_addr  (bist_addr[4]),
        .bist_data  (bist_data[4]),
        .bist_clear (bist_clear[4]),
        .bist_fail  (bist_fail[15:12]),
        .macro_en   (sram_bist_en),
        .macro_men  (sram_bist_men),
        .macro_wen  (sram_bist_wen),
        .macro_ren  (sram_bist_ren),
        .macro_addr (sram_bist_addr),
        .macro_din  (sram_bist_din),
        .macro_bm   (sram_bist_bm),
        .macro_read (sram_read)
    );

    // Registers and bus
    ahb_slave u_ahb (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .hsel              (hsel),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .haddr             (haddr),
        .hwdata            (hwdata),
        .hready            (hready),
        .hrdata            (hrdata),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .irq               (irq),
        .lane_idle         (lane_idle),
        .drop_strobe       (drop_strobe),
        .lane_enable       (lane_enable),
        .discard           (discard),
        .flush             (flush),
        .wrap              (wrap),
        .written_word      (written_word),
        .written_bits      (written_bits),
        .read_pointer      (read_pointer),
        .sync_offset       (sync_offset),
        .packer_empty      (packer_empty),
        .buffer_full       (buffer_full),
        .read_pointer_write(read_pointer_write),
        .read_pointer_data (read_pointer_data),
        .read_request      (read_request),
        .read_address      (read_address),
        .read_ready        (read_ready),
        .read_data         (read_data),
        .read_busy         (read_busy),
        .bist_start        (bist_start),
        .bist_quiet        (bist_quiet),
        .bist_owns         (bist_owns),
        .bist_done         (bist_done),
        .bist_cycles       (bist_cycles),
        .bist_fail         (bist_fail)
    );

    mbist_controller u_mbist (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .start     (bist_start),
        .quiet     (bist_quiet),
        .owns      (bist_owns),
        .done      (bist_done),
        .cycles    (bist_cycles),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_clear(bist_clear)
    );

    // Tie the top's own chains, which are stitched after placement
    assign scan_out[39:32] = 8'd0;

endmodule
