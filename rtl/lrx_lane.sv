// Lane partition: elastic buffer, marker alignment, threshold, correlator, capture and readout
module lrx_lane #(
  parameter int THRESHOLD_WINDOW = 128
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [39:0] rx_data,
  input  logic        rx_marker,
  input  logic        rx_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        mark_ready,
  input  logic        mark_release,
  input  logic        mark_drop,

  input  logic [12:0] cfg_shot_words,
  input  logic [2:0]  cfg_pre_words,
  input  logic [7:0]  cfg_thr_scale,
  input  logic [15:0] cfg_thr_offset,
  input  logic [15:0] cfg_code,
  input  logic [7:0]  cfg_shot_seq,
  input  logic [1:0]  cfg_lane,

  output logic        win_bank_ready,
  output logic [5:0]  win_count,
  input  logic        win_rd_req,
  input  logic [7:0]  win_rd_addr,
  output logic [47:0] win_rd_data,
  output logic        win_rd_valid,
  input  logic        win_free,

  output logic        stat_slip,
  output logic        stat_short,
  output logic        stat_abort,
  output logic        stat_drop,
  output logic        stat_window,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // resets

  logic core_reset_n;
  logic rx_reset_n;

  lrx_reset_sync #(.STAGES(1)) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  lrx_reset_sync #(.STAGES(2)) u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  // elastic buffer and marker alignment

  logic        head_valid;
  logic [39:0] head_data;
  logic        head_marker;
  logic        pop;
  logic        flush;

  lrx_elastic u_elastic (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_reset_n),
    .rx_data     (rx_data),
    .rx_marker   (rx_marker),
    .rx_valid    (rx_valid),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_marker (head_marker),
    .pop         (pop),
    .flush       (flush),
    .stat_slip   (stat_slip)
  );

  logic        word_valid;
  logic [39:0] word_data;
  logic        word_pad;
  logic [13:0] word_index;
  logic        word_first;
  logic        word_abort;
  logic [15:0] dsp_code;
  logic [7:0]  dsp_thr_scale;
  logic [15:0] dsp_thr_offset;
  logic [2:0]  record_pre_words;
  logic [7:0]  record_shot_seq;
  logic [1:0]  record_lane;

  lrx_marker_align u_marker_align (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_marker      (head_marker),
    .pop              (pop),
    .flush            (flush),
    .mark_ready       (mark_ready),
    .mark_release     (mark_release),
    .mark_drop        (mark_drop),
    .cfg_shot_words   (cfg_shot_words),
    .cfg_pre_words    (cfg_pre_words),
    .cfg_thr_scale    (cfg_thr_scale),
    .cfg_thr_offset   (cfg_thr_offset),
    .cfg_code         (cfg_code),
    .cfg_shot_seq     (cfg_shot_seq),
    .cfg_lane         (cfg_lane),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_pad         (word_pad),
    .word_index       (word_index),
    .word_first       (word_first),
    .word_abort       (word_abort),
    .dsp_code         (dsp_code),
    .dsp_thr_scale    (dsp_thr_scale),
    .dsp_thr_offset   (dsp_thr_offset),
    .record_pre_words (record_pre_words),
    .record_shot_seq  (record_shot_seq),
    .record_lane      (record_lane),
    .stat_short       (stat_short),
    .stat_abort       (stat_abort)
  );

  // threshold and correlator

  // The DSP units pass their "last" flag through unchanged beside the padding flag, and the
  // lane uses it to carry the abort of a record to the capture.

  logic        thr_valid;
  logic [39:0] thr_data;
  logic        thr_pad;
  logic [13:0] thr_index;
  logic        thr_first;
  logic        thr_abort;
  logic [11:0] thr_baseline;
  logic [11:0] thr_mad;

  lrx_threshold #(.THRESHOLD_WINDOW(THRESHOLD_WINDOW)) u_threshold (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_pad     (word_pad),
    .word_index   (word_index),
    .word_first   (word_first),
    .word_last    (word_abort),
    .thr_valid    (thr_valid),
    .thr_data     (thr_data),
    .thr_pad      (thr_pad),
    .thr_index    (thr_index),
    .thr_first    (thr_first),
    .thr_last     (thr_abort),
    .thr_baseline (thr_baseline),
    .thr_mad      (thr_mad)
  );

  logic        dsp_valid;
  logic [39:0] dsp_data;
  logic        dsp_pad;
  logic [13:0] dsp_index;
  logic        dsp_first;
  logic        dsp_abort;
  logic [11:0] dsp_baseline;
  logic [11:0] dsp_mad;
  logic [63:0] dsp_corr;
  logic [3:0]  dsp_hit;

  lrx_correlator u_correlator (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .thr_valid      (thr_valid),
    .thr_data       (thr_data),
    .thr_pad        (thr_pad),
    .thr_index      (thr_index),
    .thr_first      (thr_first),
    .thr_last       (thr_abort),
    .thr_baseline   (thr_baseline),
    .thr_mad        (thr_mad),
    .cfg_code       (dsp_code),
    .cfg_thr_scale  (dsp_thr_scale),
    .cfg_thr_offset (dsp_thr_offset),
    .dsp_valid      (dsp_valid),
    .dsp_data       (dsp_data),
    .dsp_pad        (dsp_pad),
    .dsp_index      (dsp_index),
    .dsp_first      (dsp_first),
    .dsp_last       (dsp_abort),
    .dsp_baseline   (dsp_baseline),
    .dsp_mad        (dsp_mad),
    .dsp_corr       (dsp_corr),
    .dsp_hit        (dsp_hit)
  );

  // capture and readout

  logic        swap;
  logic        capture_idle;
  logic [5:0]  capture_count;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [47:0] write_data;

  lrx_capture u_capture (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .record_push      (word_valid && word_first),
    .record_pre_words (record_pre_words),
    .record_shot_seq  (record_shot_seq),
    .record_lane      (record_lane),
    .dsp_valid        (dsp_valid),
    .dsp_data         (dsp_data),
    .dsp_pad          (dsp_pad),
    .dsp_index        (dsp_index),
    .dsp_first        (dsp_first),
    .dsp_abort        (dsp_abort),
    .dsp_baseline     (dsp_baseline),
    .dsp_hit          (dsp_hit),
    .swap             (swap),
    .idle             (capture_idle),
    .window_count     (capture_count),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .stat_window      (stat_window),
    .stat_drop        (stat_drop)
  );

  logic        bank0_enable;
  logic        bank0_write;
  logic        bank0_read;
  logic [7:0]  bank0_addr;
  logic [47:0] bank0_data;
  logic        bank1_enable;
  logic        bank1_write;
  logic        bank1_read;
  logic [7:0]  bank1_addr;
  logic [47:0] bank1_data;
  logic [47:0] bank_write_data;

  lrx_readout u_readout (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .capture_idle    (capture_idle),
    .capture_count   (capture_count),
    .swap            (swap),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .bank0_enable    (bank0_enable),
    .bank0_write     (bank0_write),
    .bank0_read      (bank0_read),
    .bank0_addr      (bank0_addr),
    .bank0_data      (bank0_data),
    .bank1_enable    (bank1_enable),
    .bank1_write     (bank1_write),
    .bank1_read      (bank1_read),
    .bank1_addr      (bank1_addr),
    .bank1_data      (bank1_data),
    .bank_write_data (bank_write_data),
    .win_bank_ready  (win_bank_ready),
    .win_count       (win_count),
    .win_rd_req      (win_rd_req),
    .win_rd_addr     (win_rd_addr),
    .win_rd_data     (win_rd_data),
    .win_rd_valid    (win_rd_valid),
    .win_free        (win_free)
  );

  lrx_sram_1p_256x48 u_bank0 (
    .clk          (core_clk),
    .mem_enable   (bank0_enable),
    .write_enable (bank0_write),
    .read_enable  (bank0_read),
    .addr         (bank0_addr),
    .write_data   (bank_write_data),
    .read_data    (bank0_data)
  );

  lrx_sram_1p_256x48 u_bank1 (
    .clk          (core_clk),
    .mem_enable   (bank1_enable),
    .write_enable (bank1_write),
    .read_enable  (bank1_read),
    .addr         (bank1_addr),
    .write_data   (bank_write_data),
    .read_data    (bank1_data)
  );

  // chains are stitched by the flow
  assign scan_out = 5'd0;

endmodule
