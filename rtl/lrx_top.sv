// Four-lane lidar receiver: lanes, deskew, templates, fitter, report FIFO and registers
module lrx_top (
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [39:0] rx_data0,
  input  logic        rx_marker0,
  input  logic        rx_valid0,
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [39:0] rx_data1,
  input  logic        rx_marker1,
  input  logic        rx_valid1,
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [39:0] rx_data2,
  input  logic        rx_marker2,
  input  logic        rx_valid2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [39:0] rx_data3,
  input  logic        rx_marker3,
  input  logic        rx_valid3,

  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        shot_trig,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [24:0] scan_in,
  output logic [24:0] scan_out
);

  // resets
  logic core_rst_sync_n;
  logic core_rst_top_n;
  logic preset_sync_n;

  lrx_reset_sync #(.STAGES(2)) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // Same single register as in each lane, so the top and the lanes leave
  // reset on the same core cycle.
  lrx_reset_sync #(.STAGES(1)) u_core_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_rst_sync_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_top_n)
  );

  lrx_reset_sync #(.STAGES(2)) u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (preset_sync_n)
  );

  // configuration shadows
  logic [3:0]  cfg_lane_enable;
  logic [15:0] cfg_marker_wait;
  logic [11:0] cfg_min_amp;
  logic [51:0] cfg_shot_words;
  logic [11:0] cfg_pre_words;
  logic [31:0] cfg_thr_scale;
  logic [63:0] cfg_thr_offset;
  logic        cfg_valid;

  // deskew and templates
  logic [3:0]  mark_ready;
  logic [3:0]  mark_release;
  logic [3:0]  mark_drop;
  logic [15:0] shot_code;
  logic [7:0]  shot_seq;
  logic        code_write;
  logic [7:0]  code_write_addr;
  logic [7:0]  code_next;
  logic        code_armed;
  logic        trig_tpl_req;
  logic [7:0]  trig_tpl_addr;
  logic        trig_tpl_valid;
  logic [15:0] trig_tpl_code;
  logic        apb_tpl_req;
  logic        apb_tpl_write;
  logic [7:0]  apb_tpl_addr;
  logic [15:0] apb_tpl_wdata;
  logic        apb_tpl_done;
  logic [15:0] apb_tpl_rdata;
  logic        stat_skew_fault;
  logic        stat_queue_overflow;
  logic [2:0]  stat_no_shot;
  logic        stat_missing_marker;

  // lane readout, registered at both ends by the lanes and the fitter
  logic [3:0]   win_bank_ready;
  logic [23:0]  win_count;
  logic [3:0]   win_rd_req;
  logic [31:0]  win_rd_addr;
  logic [191:0] win_rd_data;
  logic [3:0]   win_rd_valid;
  logic [3:0]   win_free;
  logic [4:0]   lane_stat [4];
  logic [3:0]   stat_slip;
  logic [3:0]   stat_short;
  logic [3:0]   stat_abort;
  logic [3:0]   stat_drop;
  logic [3:0]   stat_window;

  // fitter and report FIFO
  logic        rpt_wr_valid;
  logic [63:0] rpt_wr_data;
  logic        rpt_wr_ready;
  logic        stat_fit;
  logic [7:0]  perf_iter_max;
  logic [11:0] perf_fit_max;
  logic [8:0]  report_level;

  // lanes
  logic [3:0] lane_mark_ready;
  logic [3:0] lane_mark_release;
  logic [3:0] lane_mark_drop;
  logic [3:0] lane_stat_slip;
  logic [3:0] lane_stat_short;
  logic [3:0] lane_stat_abort;
  logic [3:0] lane_stat_drop;
  logic [3:0] lane_stat_window;

  lrx_lane u_lane0 (
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_n0),
    .rx_data        (rx_data0),
    .rx_marker      (rx_marker0),
    .rx_valid       (rx_valid0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .mark_ready     (lane_mark_ready[0]),
    .mark_release   (lane_mark_release[0]),
    .mark_drop      (lane_mark_drop[0]),
    .cfg_shot_words (cfg_shot_words[12:0]),
    .cfg_pre_words  (cfg_pre_words[2:0]),
    .cfg_thr_scale  (cfg_thr_scale[7:0]),
    .cfg_thr_offset (cfg_thr_offset[15:0]),
    .cfg_code       (shot_code),
    .cfg_shot_seq   (shot_seq),
    .cfg_lane       (2'd0),
    .win_bank_ready (win_bank_ready[0]),
    .win_count      (win_count[5:0]),
    .win_rd_req     (win_rd_req[0]),
    .win_rd_addr    (win_rd_addr[7:0]),
    .win_rd_data    (win_rd_data[47:0]),
    .win_rd_valid   (win_rd_valid[0]),
    .win_free       (win_free[0]),
    .stat_slip      (lane_stat_slip[0]),
    .stat_short     (lane_stat_short[0]),
    .stat_abort     (lane_stat_abort[0]),
    .stat_drop      (lane_stat_drop[0]),
    .stat_window    (lane_stat_window[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5])
  );

  lrx_lane u_lane1 (
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_n1),
    .rx_data        (rx_data1),
    .rx_marker      (rx_marker1),
    .rx_valid       (rx_valid1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .mark_ready     (lane_mark_ready[1]),
    .mark_release   (lane_mark_release[1]),
    .mark_drop      (lane_mark_drop[1]),
    .cfg_shot_words (cfg_shot_words[25:13]),
    .cfg_pre_words  (cfg_pre_words[5:3]),
    .cfg_thr_scale  (cfg_thr_scale[15:8]),
    .cfg_thr_offset (cfg_thr_offset[31:16]),
    .cfg_code       (shot_code),
    .cfg_shot_seq   (shot_seq),
    .cfg_lane       (2'd1),
    .win_bank_ready (win_bank_ready[1]),
    .win_count      (win_count[11:6]),
    .win_rd_req     (win_rd_req[1]),
    .win_rd_addr    (win_rd_addr[15:8]),
    .win_rd_data    (win_rd_data[95:48]),
    .win_rd_valid   (win_rd_valid[1]),
    .win_free       (win_free[1]),
    .stat_slip      (lane_stat_slip[1]),
    .stat_short     (lane_stat_short[1]),
    .stat_abort     (lane_stat_abort[1]),
    .stat_drop      (lane_stat_drop[1]),
    .stat_window    (lane_stat_window[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10])
  );

  lrx_lane u_lane2 (
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_n2),
    .rx_data        (rx_data2),
    .rx_marker      (rx_marker2),
    .rx_valid       (rx_valid2),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .mark_ready     (lane_mark_ready[2]),
    .mark_release   (lane_mark_release[2]),
    .mark_drop      (lane_mark_drop[2]),
    .cfg_shot_words (cfg_shot_words[38:26]),
    .cfg_pre_words  (cfg_pre_words[8:6]),
    .cfg_thr_scale  (cfg_thr_scale[23:16]),
    .cfg_thr_offset (cfg_thr_offset[47:32]),
    .cfg_code       (shot_code),
    .cfg_shot_seq   (shot_seq),
    .cfg_lane       (2'd2),
    .win_bank_ready (win_bank_ready[2]),
    .win_count      (win_count[17:12]),
    .win_rd_req     (win_rd_req[2]),
    .win_rd_addr    (win_rd_addr[23:16]),
    .win_rd_data    (win_rd_data[143:96]),
    .win_rd_valid   (win_rd_valid[2]),
    .win_free       (win_free[2]),
    .stat_slip      (lane_stat_slip[2]),
    .stat_short     (lane_stat_short[2]),
    .stat_abort     (lane_stat_abort[2]),
    .stat_drop      (lane_stat_drop[2]),
    .stat_window    (lane_stat_window[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15])
  );

  lrx_lane u_lane3 (
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_n3),
    .rx_data        (rx_data3),
    .rx_marker      (rx_marker3),
    .rx_valid       (rx_valid3),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .mark_ready     (lane_mark_ready[3]),
    .mark_release   (lane_mark_release[3]),
    .mark_drop      (lane_mark_drop[3]),
    .cfg_shot_words (cfg_shot_words[51:39]),
    .cfg_pre_words  (cfg_pre_words[11:9]),
    .cfg_thr_scale  (cfg_thr_scale[31:24]),
    .cfg_thr_offset (cfg_thr_offset[63:48]),
    .cfg_code       (shot_code),
    .cfg_shot_seq   (shot_seq),
    .cfg_lane       (2'd3),
    .win_bank_ready (win_bank_ready[3]),
    .win_count      (win_count[23:18]),
    .win_rd_req     (win_rd_req[3]),
    .win_rd_addr    (win_rd_addr[31:24]),
    .win_rd_data    (win_rd_data[191:144]),
    .win_rd_valid   (win_rd_valid[3]),
    .win_free       (win_free[3]),
    .stat_slip      (lane_stat_slip[3]),
    .stat_short     (lane_stat_short[3]),
    .stat_abort     (lane_stat_abort[3]),
    .stat_drop      (lane_stat_drop[3]),
    .stat_window    (lane_stat_window[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[24:20]),
    .scan_out       (scan_out[24:20])
  );

  // top-side registers of the marker handshake and status pulses
  for (genvar lane = 0; lane < 4; lane++) begin : g_port
    lrx_lane_port u_port (
      .clk               (core_clk),
      .rst_n             (core_rst_top_n),
      .lane_mark_ready   (lane_mark_ready[lane]),
      .lane_stat         ({lane_stat_window[lane], lane_stat_drop[lane], lane_stat_abort[lane], lane_stat_short[lane], lane_stat_slip[lane]}),
      .lane_mark_release (lane_mark_release[lane]),
      .lane_mark_drop    (lane_mark_drop[lane]),
      .mark_ready        (mark_ready[lane]),
      .stat              (lane_stat[lane]),
      .mark_release      (mark_release[lane]),
      .mark_drop         (mark_drop[lane])
    );

    assign stat_slip[lane]   = lane_stat[lane][0];
    assign stat_short[lane]  = lane_stat[lane][1];
    assign stat_abort[lane]  = lane_stat[lane][2];
    assign stat_drop[lane]   = lane_stat[lane][3];
    assign stat_window[lane] = lane_stat[lane][4];
  end

  // The top's own chains are stitched by the flow.
  assign scan_out[4:0] = '0;

  lrx_deskew u_deskew (
    .clk                 (core_clk),
    .rst_n               (core_rst_top_n),
    .shot_trig           (shot_trig),
    .mark_ready          (mark_ready),
    .mark_release        (mark_release),
    .mark_drop           (mark_drop),
    .shot_code           (shot_code),
    .shot_seq            (shot_seq),
    .lane_enable         (cfg_lane_enable),
    .marker_wait         (cfg_marker_wait),
    .cfg_valid           (cfg_valid),
    .code_write          (code_write),
    .code_write_addr     (code_write_addr),
    .code_next           (code_next),
    .code_armed          (code_armed),
    .tpl_req             (trig_tpl_req),
    .tpl_addr            (trig_tpl_addr),
    .tpl_valid           (trig_tpl_valid),
    .tpl_code            (trig_tpl_code),
    .stat_skew_fault     (stat_skew_fault),
    .stat_queue_overflow (stat_queue_overflow),
    .stat_no_shot        (stat_no_shot),
    .stat_missing_marker (stat_missing_marker)
  );

  lrx_templates u_templates (
    .clk        (core_clk),
    .rst_n      (core_rst_top_n),
    .trig_req   (trig_tpl_req),
    .trig_addr  (trig_tpl_addr),
    .trig_valid (trig_tpl_valid),
    .trig_code  (trig_tpl_code),
    .apb_req    (apb_tpl_req),
    .apb_write  (apb_tpl_write),
    .apb_addr   (apb_tpl_addr),
    .apb_wdata  (apb_tpl_wdata),
    .apb_done   (apb_tpl_done),
    .apb_rdata  (apb_tpl_rdata)
  );

  lrx_fitter u_fitter (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_top_n),
    .win_bank_ready (win_bank_ready),
    .win_count      (win_count),
    .win_rd_req     (win_rd_req),
    .win_rd_addr    (win_rd_addr),
    .win_rd_data    (win_rd_data),
    .win_rd_valid   (win_rd_valid),
    .win_free       (win_free),
    .cfg_min_amp    (cfg_min_amp),
    .rpt_wr_valid   (rpt_wr_valid),
    .rpt_wr_data    (rpt_wr_data),
    .rpt_wr_ready   (rpt_wr_ready),
    .stat_fit       (stat_fit),
    .perf_iter_max  (perf_iter_max),
    .perf_fit_max   (perf_fit_max)
  );

  lrx_report_fifo u_report_fifo (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_top_n),
    .wr_valid   (rpt_wr_valid),
    .wr_data    (rpt_wr_data),
    .wr_ready   (rpt_wr_ready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .level      (report_level)
  );

  lrx_apb_regs u_apb_regs (
    .pclk                (pclk),
    .preset_n            (preset_sync_n),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .irq                 (irq),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_top_n),
    .cfg_lane_enable     (cfg_lane_enable),
    .cfg_marker_wait     (cfg_marker_wait),
    .cfg_min_amp         (cfg_min_amp),
    .cfg_shot_words      (cfg_shot_words),
    .cfg_pre_words       (cfg_pre_words),
    .cfg_thr_scale       (cfg_thr_scale),
    .cfg_thr_offset      (cfg_thr_offset),
    .cfg_valid           (cfg_valid),
    .code_write          (code_write),
    .code_write_addr     (code_write_addr),
    .code_next           (code_next),
    .code_armed          (code_armed),
    .tpl_req             (apb_tpl_req),
    .tpl_write           (apb_tpl_write),
    .tpl_addr            (apb_tpl_addr),
    .tpl_wdata           (apb_tpl_wdata),
    .tpl_done            (apb_tpl_done),
    .tpl_rdata           (apb_tpl_rdata),
    .stat_slip           (stat_slip),
    .stat_short          (stat_short),
    .stat_abort          (stat_abort),
    .stat_drop           (stat_drop),
    .stat_window         (stat_window),
    .stat_skew_fault     (stat_skew_fault),
    .stat_queue_overflow (stat_queue_overflow),
    .stat_no_shot        (stat_no_shot),
    .stat_missing_marker (stat_missing_marker),
    .stat_fit            (stat_fit),
    .perf_iter_max       (perf_iter_max),
    .perf_fit_max        (perf_fit_max),
    .report_level        (report_level)
  );

endmodule
