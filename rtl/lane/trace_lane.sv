// Trace compressor lane

module trace_lane #(
  parameter int FIFO_DEPTH = 15
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        trace_valid,
  input  logic [31:0] trace_pc,
  input  logic [31:0] trace_addr,
  input  logic [31:0] trace_data,
  input  logic [1:0]  trace_size,
  input  logic        trace_write,

  input  logic        lane_enable,
  input  logic        lane_restart,
  output logic        lane_idle,
  output logic        drop_strobe,

  output logic        rec_valid,
  output logic [71:0] rec_data,
  output logic [6:0]  rec_len,
  output logic [15:0] rec_delta,
  input  logic        rec_ready,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STRIDE = 0;
  localparam int HISTORY = 1;
  localparam int DIFFERENCE = 2;

  // issue slot
  logic        phase;
  logic        issue_allowed;
  logic        marker_valid;
  logic        marker_long;
  logic [39:0] marker_drops;
  logic [39:0] marker_time;
  logic        record_available;
  logic        record_drops_nonzero;
  logic        issue_marker;
  logic        issue_record;
  logic [7:0]  front_index;
  logic        input_idle;
  logic        queue_empty;

  // issued record access
  logic        access_valid;
  logic        access_restart;
  logic [7:0]  access_index;
  logic [31:0] access_address;
  logic [31:0] access_data;
  logic [1:0]  access_size;
  logic        access_write;
  logic [7:0]  access_drops;
  logic [15:0] access_gap;

  // predictor pipeline
  logic        stage3_valid;
  logic        stage4_valid;
  logic        stage5_valid;
  logic        hash_bypass;
  logic [31:0] stage3_address;
  logic [31:0] stage3_value;
  logic        stride0_hit;
  logic        stride1_hit;
  logic        last_value_hit;
  logic        candidate0_hit;
  logic        candidate1_hit;

  // table validity
  logic        hash_valid;
  logic        hash_epoch;
  logic        hash_set;
  logic [7:0]  hash_set_index;
  logic        hash_set_epoch;
  logic        difference_valid;
  logic        difference_epoch;
  logic [7:0]  difference_lookup;
  logic        difference_set;
  logic [7:0]  difference_set_index;
  logic        difference_set_epoch;

  // functional macro pins
  logic        table_men;
  logic        table_wen;
  logic        table_ren;
  logic [7:0]  table_addr;
  logic [63:0] stride_din;
  logic [63:0] stride_dout;
  logic [63:0] stride_entry_read;
  logic [63:0] history_din;
  logic [63:0] history_dout;
  logic [63:0] history_entry_read;
  logic        difference_men;
  logic        difference_wen;
  logic        difference_ren;
  logic [7:0]  difference_addr;
  logic [63:0] difference_din;
  logic [63:0] difference_dout;
  logic [63:0] difference_entry_read;

  // test macro pins
  logic [2:0]       macro_en;
  logic [2:0]       macro_men;
  logic [2:0]       macro_wen;
  logic [2:0]       macro_ren;
  logic [2:0][7:0]  macro_addr;
  logic [2:0][63:0] macro_din;
  logic [2:0][63:0] macro_bm;
  logic [2:0][63:0] macro_read;

  // Scan chains are stitched after placement.
  logic        unused_inputs;
  assign unused_inputs = ^{scan_en, scan_in};
  assign scan_out = '0;

  lane_input #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_input (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .trace_valid          (trace_valid),
    .trace_pc             (trace_pc),
    .trace_addr           (trace_addr),
    .trace_data           (trace_data),
    .trace_size           (trace_size),
    .trace_write          (trace_write),
    .lane_enable          (lane_enable),
    .lane_restart         (lane_restart),
    .drop_strobe          (drop_strobe),
    .input_idle           (input_idle),
    .phase                (phase),
    .issue_allowed        (issue_allowed),
    .marker_valid         (marker_valid),
    .marker_long          (marker_long),
    .marker_drops         (marker_drops),
    .marker_time          (marker_time),
    .record_available     (record_available),
    .record_drops_nonzero (record_drops_nonzero),
    .issue_marker         (issue_marker),
    .issue_record         (issue_record),
    .front_index          (front_index),
    .access_valid         (access_valid),
    .access_restart       (access_restart),
    .access_index         (access_index),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_size          (access_size),
    .access_write         (access_write),
    .access_drops         (access_drops),
    .access_gap           (access_gap)
  );

  stride_predictor u_stride (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .phase             (phase),
    .issue_record      (issue_record),
    .front_index       (front_index),
    .access_valid      (access_valid),
    .access_index      (access_index),
    .access_address    (access_address),
    .hash_valid        (hash_valid),
    .hash_epoch        (hash_epoch),
    .hash_set          (hash_set),
    .hash_set_index    (hash_set_index),
    .hash_set_epoch    (hash_set_epoch),
    .table_men         (table_men),
    .table_wen         (table_wen),
    .table_ren         (table_ren),
    .table_addr        (table_addr),
    .stride_din        (stride_din),
    .stride_dout       (stride_dout),
    .stride_entry_read (stride_entry_read),
    .stride_test_en    (macro_en[STRIDE]),
    .stride_test_read  (macro_men[STRIDE] & macro_ren[STRIDE]),
    .stage3_valid      (stage3_valid),
    .stage4_valid      (stage4_valid),
    .hash_bypass       (hash_bypass),
    .stage3_address    (stage3_address),
    .stride0_hit       (stride0_hit),
    .stride1_hit       (stride1_hit)
  );

  value_predictor u_value (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .phase                 (phase),
    .access_valid          (access_valid),
    .access_data           (access_data),
    .stage3_valid          (stage3_valid),
    .stage4_valid          (stage4_valid),
    .hash_bypass           (hash_bypass),
    .hash_valid            (hash_valid),
    .history_din           (history_din),
    .history_dout          (history_dout),
    .history_entry_read    (history_entry_read),
    .table_men             (table_men),
    .table_ren             (table_ren),
    .history_test_en       (macro_en[HISTORY]),
    .history_test_read     (macro_men[HISTORY] & macro_ren[HISTORY]),
    .difference_men        (difference_men),
    .difference_wen        (difference_wen),
    .difference_ren        (difference_ren),
    .difference_addr       (difference_addr),
    .difference_din        (difference_din),
    .difference_dout       (difference_dout),
    .difference_entry_read (difference_entry_read),
    .difference_test_en    (macro_en[DIFFERENCE]),
    .difference_test_read  (macro_men[DIFFERENCE] & macro_ren[DIFFERENCE]),
    .difference_valid      (difference_valid),
    .difference_epoch      (difference_epoch),
    .difference_lookup     (difference_lookup),
    .difference_set        (difference_set),
    .difference_set_index  (difference_set_index),
    .difference_set_epoch  (difference_set_epoch),
    .stage3_value          (stage3_value),
    .last_value_hit        (last_value_hit),
    .stage5_valid          (stage5_valid),
    .candidate0_hit        (candidate0_hit),
    .candidate1_hit        (candidate1_hit)
  );

  table_clear u_clear (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .phase                (phase),
    .access_valid         (access_valid),
    .access_restart       (access_restart),
    .access_index         (access_index),
    .hash_set             (hash_set),
    .hash_set_index       (hash_set_index),
    .hash_set_epoch       (hash_set_epoch),
    .hash_valid           (hash_valid),
    .hash_epoch           (hash_epoch),
    .difference_lookup    (difference_lookup),
    .difference_set       (difference_set),
    .difference_set_index (difference_set_index),
    .difference_set_epoch (difference_set_epoch),
    .difference_valid     (difference_valid),
    .difference_epoch     (difference_epoch)
  );

  record_encoder u_encoder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .phase                (phase),
    .marker_valid         (marker_valid),
    .marker_long          (marker_long),
    .marker_drops         (marker_drops),
    .marker_time          (marker_time),
    .record_available     (record_available),
    .record_drops_nonzero (record_drops_nonzero),
    .issue_marker         (issue_marker),
    .issue_record         (issue_record),
    .issue_allowed        (issue_allowed),
    .access_valid         (access_valid),
    .access_size          (access_size),
    .access_write         (access_write),
    .access_drops         (access_drops),
    .access_gap           (access_gap),
    .stage3_valid         (stage3_valid),
    .stage3_address       (stage3_address),
    .stage3_value         (stage3_value),
    .stride0_hit          (stride0_hit),
    .stride1_hit          (stride1_hit),
    .last_value_hit       (last_value_hit),
    .stage5_valid         (stage5_valid),
    .candidate0_hit       (candidate0_hit),
    .candidate1_hit       (candidate1_hit),
    .rec_valid            (rec_valid),
    .rec_data             (rec_data),
    .rec_len              (rec_len),
    .rec_delta            (rec_delta),
    .rec_ready            (rec_ready),
    .queue_empty          (queue_empty)
  );

  assign lane_idle = input_idle & queue_empty;

  lane_bist #(
    .MACROS (3)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail),
    .macro_en   (macro_en),
    .macro_men  (macro_men),
    .macro_wen  (macro_wen),
    .macro_ren  (macro_ren),
    .macro_addr (macro_addr),
    .macro_din  (macro_din),
    .macro_bm   (macro_bm),
    .macro_read (macro_read)
  );

  assign macro_read[STRIDE] = stride_entry_read;
  assign macro_read[HISTORY] = history_entry_read;
  assign macro_read[DIFFERENCE] = difference_entry_read;

  // Table macros, each written with all bits enabled
  sram_256x64 u_stride_sram (
    .clk       (clk),
    .men       (table_men),
    .wen       (table_wen),
    .ren       (table_ren),
    .addr      (table_addr),
    .din       (stride_din),
    .bm        ('1),
    .dout      (stride_dout),
    .bist_en   (macro_en[STRIDE]),
    .bist_men  (macro_men[STRIDE]),
    .bist_wen  (macro_wen[STRIDE]),
    .bist_ren  (macro_ren[STRIDE]),
    .bist_addr (macro_addr[STRIDE]),
    .bist_din  (macro_din[STRIDE]),
    .bist_bm   (macro_bm[STRIDE])
  );

  sram_256x64 u_history_sram (
    .clk       (clk),
    .men       (table_men),
    .wen       (table_wen),
    .ren       (table_ren),
    .addr      (table_addr),
    .din       (history_din),
    .bm        ('1),
    .dout      (history_dout),
    .bist_en   (macro_en[HISTORY]),
    .bist_men  (macro_men[HISTORY]),
    .bist_wen  (macro_wen[HISTORY]),
    .bist_ren  (macro_ren[HISTORY]),
    .bist_addr (macro_addr[HISTORY]),
    .bist_din  (macro_din[HISTORY]),
    .bist_bm   (macro_bm[HISTORY])
  );

  sram_256x64 u_difference_sram (
    .clk       (clk),
    .men       (difference_men),
    .wen       (difference_wen),
    .ren       (difference_ren),
    .addr      (difference_addr),
    .din       (difference_din),
    .bm        ('1),
    .dout      (difference_dout),
    .bist_en   (macro_en[DIFFERENCE]),
    .bist_men  (macro_men[DIFFERENCE]),
    .bist_wen  (macro_wen[DIFFERENCE]),
    .bist_ren  (macro_ren[DIFFERENCE]),
    .bist_addr (macro_addr[DIFFERENCE]),
    .bist_din  (macro_din[DIFFERENCE]),
    .bist_bm   (macro_bm[DIFFERENCE])
  );

endmodule
