// APB3 register slave with its core-domain shadows and status counters.
// The pclk side answers its own registers at once and passes every core
// register access to the core through a four-phase request and acknowledge
// handshake, holding pready low until the core answers. It keeps a copy of
// the configuration and sends all of it again after presetn and after every
// core reset, ending with a commit that lets the core take triggers. Core
// events come back on a second handshake into sticky interrupt bits.
module lrx_apb_regs (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic [3:0]  cfg_lane_enable,
  output logic [15:0] cfg_marker_wait,
  output logic [11:0] cfg_min_amp,
  output logic [51:0] cfg_shot_words,
  output logic [11:0] cfg_pre_words,
  output logic [31:0] cfg_thr_scale,
  output logic [63:0] cfg_thr_offset,
  output logic        cfg_valid,

  output logic        code_write,
  output logic [7:0]  code_write_addr,
  input  logic [7:0]  code_next,
  input  logic        code_armed,

  output logic        tpl_req,
  output logic        tpl_write,
  output logic [7:0]  tpl_addr,
  output logic [15:0] tpl_wdata,
  input  logic        tpl_done,
  input  logic [15:0] tpl_rdata,

  input  logic [3:0]  stat_slip,
  input  logic [3:0]  stat_short,
  input  logic [3:0]  stat_abort,
  input  logic [3:0]  stat_drop,
  input  logic [3:0]  stat_window,
  input  logic        stat_skew_fault,
  input  logic        stat_queue_overflow,
  input  logic [2:0]  stat_no_shot,
  input  logic        stat_missing_marker,
  input  logic        stat_fit,
  input  logic [7:0]  perf_iter_max,
  input  logic [11:0] perf_fit_max,
  input  logic [8:0]  report_level
);

  // word indices (paddr[8:2])
  localparam logic [6:0] INDEX_STATUS       = 7'd0;
  localparam logic [6:0] INDEX_IRQ_STATUS   = 7'd1;
  localparam logic [6:0] INDEX_IRQ_ENABLE   = 7'd2;
  localparam logic [6:0] INDEX_TPL_ADDR     = 7'd3;
  localparam logic [6:0] INDEX_TPL_DATA     = 7'd4;
  localparam logic [6:0] INDEX_CODE_NEXT    = 7'd5;
  localparam logic [6:0] INDEX_LANE_ENABLE  = 7'd6;
  localparam logic [6:0] INDEX_MARKER_WAIT  = 7'd7;
  localparam logic [6:0] INDEX_MIN_AMP      = 7'd8;
  localparam logic [6:0] INDEX_LANE_CONFIG  = 7'd16;
  localparam logic [6:0] INDEX_LANE_COUNTER = 7'd64;
  localparam logic [6:0] INDEX_TOP_COUNTER  = 7'd96;
  localparam logic [6:0] INDEX_PERF_ITER    = 7'd101;
  localparam logic [6:0] INDEX_PERF_FIT     = 7'd102;
  localparam logic [6:0] INDEX_LEVEL        = 7'd103;
  localparam logic [6:0] INDEX_ID           = 7'd127;

  // The commit travels as a write to the STATUS index, which the APB side
  // never sends to the core.
  localparam logic [6:0] INDEX_COMMIT       = INDEX_STATUS;
  localparam logic [3:0] RESEND_LAST        = 4'd11;

  localparam logic [12:0] SHOT_WORDS_MAX    = 13'd4096;

  // reset values of the configuration
  localparam logic [3:0]  RESET_LANE_ENABLE = 4'hF;
  localparam logic [15:0] RESET_MARKER_WAIT = 16'h1000;
  localparam logic [11:0] RESET_MIN_AMP     = 12'h020;
  localparam logic [12:0] RESET_SHOT_WORDS  = 13'd4096;
  localparam logic [2:0]  RESET_PRE_WORDS   = 3'd2;
  localparam logic [7:0]  RESET_THR_SCALE   = 8'h40;
  localparam logic [15:0] RESET_THR_OFFSET  = 16'h0100;

  // block identifier and metal revision
  localparam logic [15:0] BLOCK_ID          = 16'h4C52;
  localparam logic [7:0]  REVISION          = 8'h00;

  // pclk side

  logic        core_run;
  logic        core_run_d;
  logic        ack_n_sync;
  logic        ack_p;
  logic        event_req_p;

  logic        req_p;
  logic [6:0]  payload_index;
  logic        payload_write;
  logic [23:0] payload_data;

  logic        ack_n_c;
  logic [31:0] rdata_c;
  logic        event_req_c;
  logic [6:0]  event_data_c;

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        pending_q;
  logic        apb_inflight_q;
  logic        resend_busy_q;
  logic [3:0]  resend_item_q;

  logic [7:0]  irq_status_q;
  logic [7:0]  irq_enable_q;
  logic        irq_q;
  logic [7:0]  tpl_addr_q;
  logic        event_ack_n_p;
  logic [6:0]  event_data_p;
  logic        event_capture_q;

  logic [3:0]  copy_lane_enable;
  logic [15:0] copy_marker_wait;
  logic [11:0] copy_min_amp;
  logic [12:0] copy_shot_words [4];
  logic [2:0]  copy_pre_words [4];
  logic [7:0]  copy_thr_scale [4];
  logic [15:0] copy_thr_offset [4];

  // crossings into pclk
  lrx_sync #(.WIDTH(1)) u_core_run_sync (
    .clk   (pclk),
    .rst_n (preset_n),
    .d     (core_rst_n),
    .q     (core_run)
  );

  // The acknowledge crosses inverted, so after presetn the pclk side sees a
  // pending acknowledge until the core's real level has come through.
  lrx_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (preset_n),
    .d     (ack_n_c),
    .q     (ack_n_sync)
  );

  lrx_sync #(.WIDTH(1)) u_event_req_sync (
    .clk   (pclk),
    .rst_n (preset_n),
    .d     (event_req_c),
    .q     (event_req_p)
  );

  assign ack_p = !ack_n_sync;

  // address decode
  logic [6:0] index;
  logic       in_range;
  logic       is_pclk_reg;
  logic       is_core_rw;
  logic       is_core_ro;
  logic       is_record;
  logic       bad_shot_words;
  logic       error_now;
  logic       start;
  logic       finish;
  logic       active_q;
  logic [1:0] settle_q;

  // A transfer is taken in its setup phase, or in its access phase if the
  // setup phase fell in reset. Two cycles after presetn the pclk copy of the
  // core reset has settled, and only then are transfers taken.
  assign start    = psel && !active_q && settle_q[1];
  assign finish   = psel && penable && pready_q;
  assign index    = paddr[8:2];
  assign in_range = (paddr[11:9] == 3'd0);

  assign is_pclk_reg = in_range && (index <= INDEX_TPL_ADDR || index == INDEX_ID);
  assign is_core_rw  = in_range && ((index >= INDEX_TPL_DATA && index <= INDEX_MIN_AMP) || index[6:3] == 4'b0010);
  assign is_core_ro  = in_range && ((index[6:5] == 2'b10 && index[2:0] <= 3'd4) || index[6:3] == 4'b1100);
  assign is_record   = in_range && index[6:3] == 4'b0010 && !index[0];

  assign bad_shot_words = (pwdata[12:0] == 13'd0) || (pwdata[12:0] > SHOT_WORDS_MAX);

  always_comb begin
    error_now = 1'b0;
    if (!(is_pclk_reg || is_core_rw || is_core_ro)) begin
      error_now = 1'b1;
    end
    if (pwrite && (is_core_ro || (is_pclk_reg && (index == INDEX_STATUS || index == INDEX_ID)))) begin
      error_now = 1'b1;
    end
    if (pwrite && is_record && bad_shot_words) begin
      error_now = 1'b1;
    end
    if ((is_core_rw || is_core_ro) && !core_run) begin
      error_now = 1'b1;
    end
  end

  // Each revision bit comes from its own pair of tie cells, so that a metal
  // revision changes only the wire from one cell of each pair.
  logic [7:0] revision;

  for (genvar i = 0; i < 8; i++) begin : g_revision
    lrx_tie_bit #(.VALUE(REVISION[i])) u_bit (
      .value (revision[i])
    );
  end

  logic [31:0] pclk_read_value;

  always_comb begin
    pclk_read_value = '0;
    case (index[1:0])
      2'd0: pclk_read_value = {30'd0, resend_busy_q, !core_run};
      2'd1: pclk_read_value = {24'd0, irq_status_q};
      2'd2: pclk_read_value = {24'd0, irq_enable_q};
      default: pclk_read_value = {24'd0, tpl_addr_q};
    endcase
    if (index == INDEX_ID) begin
      pclk_read_value = {8'd0, BLOCK_ID, revision};
    end
  end

  // handshake launch and completion
  logic channel_idle;
  logic launch_resend;
  logic launch_apb;
  logic complete;
  logic complete_apb;
  logic complete_resend;
  logic core_lost;

  assign channel_idle    = !req_p && !ack_p;
  assign launch_resend   = core_run && resend_busy_q && channel_idle;
  assign launch_apb      = core_run && pending_q && !apb_inflight_q && !resend_busy_q && channel_idle;
  assign complete        = core_run && req_p && ack_p;
  assign complete_apb    = complete && apb_inflight_q;
  assign complete_resend = complete && !apb_inflight_q;
  assign core_lost       = !core_run;

  // resend sequence
  logic [6:0]  resend_index;
  logic [23:0] resend_data;
  logic [1:0]  resend_lane;

  assign resend_lane = 2'((resend_item_q - 4'd3) >> 1);

  always_comb begin
    resend_index = INDEX_COMMIT;
    resend_data  = '0;
    case (resend_item_q)
      4'd0: begin
        resend_index = INDEX_LANE_ENABLE;
        resend_data  = {20'd0, copy_lane_enable};
      end
      4'd1: begin
        resend_index = INDEX_MARKER_WAIT;
        resend_data  = {8'd0, copy_marker_wait};
      end
      4'd2: begin
        resend_index = INDEX_MIN_AMP;
        resend_data  = {12'd0, copy_min_amp};
      end
      4'd3, 4'd5, 4'd7, 4'd9: begin
        resend_index = INDEX_LANE_CONFIG + {3'd0, resend_lane, 1'b0};
        resend_data  = {5'd0, copy_pre_words[resend_lane], 3'd0, copy_shot_words[resend_lane]};
      end
      4'd4, 4'd6, 4'd8, 4'd10: begin
        resend_index = INDEX_LANE_CONFIG + {3'd0, resend_lane, 1'b1};
        resend_data  = {copy_thr_scale[resend_lane], copy_thr_offset[resend_lane]};
      end
      default: begin
        resend_index = INDEX_COMMIT;
        resend_data  = '0;
      end
    endcase
  end

  // request side of the handshake
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      req_p          <= 1'b0;
      apb_inflight_q <= 1'b0;
      resend_busy_q  <= 1'b1;
      resend_item_q  <= '0;
    end else if (core_lost) begin
      req_p          <= 1'b0;
      apb_inflight_q <= 1'b0;
      resend_busy_q  <= 1'b1;
      resend_item_q  <= '0;
    end else if (complete) begin
      req_p          <= 1'b0;
      apb_inflight_q <= 1'b0;
      if (complete_resend) begin
        resend_item_q <= resend_item_q + 4'd1;
      end
      if (complete_resend && resend_item_q == RESEND_LAST) begin
        resend_busy_q <= 1'b0;
      end
    end else if (launch_resend || launch_apb) begin
      req_p          <= 1'b1;
      apb_inflight_q <= launch_apb;
    end
  end

  // Payload registers have no reset. They change only while the channel is
  // idle, so a reset on either side never moves data the core may sample.
  always_ff @(posedge pclk) begin
    if (launch_resend) begin
      payload_index <= resend_index;
      payload_write <= 1'b1;
      payload_data <= resend_data;
    end else if (launch_apb) begin
      payload_index <= index;
      payload_write <= pwrite;
      if (index == INDEX_TPL_DATA) begin
        payload_data <= {tpl_addr_q, pwdata[15:0]};
      end else begin
        payload_data <= pwdata[23:0];
      end
    end
  end

  // APB response
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
      pending_q <= 1'b0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      if (start && error_now) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q  <= '0;
      end else if (start && is_pclk_reg) begin
        pready_q  <= 1'b1;
        prdata_q  <= pclk_read_value;
      end else if (start) begin
        pending_q <= 1'b1;
      end else if (pending_q && core_lost) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q  <= '0;
        pending_q <= 1'b0;
      end else if (complete_apb) begin
        pready_q  <= 1'b1;
        prdata_q  <= pwrite ? 32'd0 : rdata_c;
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      active_q <= 1'b0;
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (start) begin
        active_q <= 1'b1;
      end else if (finish) begin
        active_q <= 1'b0;
      end
    end
  end

  assign pready  = pready_q;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

  // pclk registers
  logic pclk_write;
  logic copy_write;

  assign pclk_write = start && pwrite && is_pclk_reg && !error_now;
  assign copy_write = complete_apb && pwrite;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      irq_enable_q <= '0;
      tpl_addr_q   <= '0;
    end else begin
      if (pclk_write && index == INDEX_IRQ_ENABLE) begin
        irq_enable_q <= pwdata[7:0];
      end
      if (pclk_write && index == INDEX_TPL_ADDR) begin
        tpl_addr_q <= pwdata[7:0];
      end else if (complete_apb && index == INDEX_TPL_DATA) begin
        tpl_addr_q <= tpl_addr_q + 8'd1;
      end
    end
  end

  // configuration copy
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      copy_lane_enable <= RESET_LANE_ENABLE;
      copy_marker_wait <= RESET_MARKER_WAIT;
      copy_min_amp     <= RESET_MIN_AMP;
      for (int lane = 0; lane < 4; lane++) begin
        copy_shot_words[lane] <= RESET_SHOT_WORDS;
        copy_pre_words[lane]  <= RESET_PRE_WORDS;
        copy_thr_scale[lane]  <= RESET_THR_SCALE;
        copy_thr_offset[lane] <= RESET_THR_OFFSET;
      end
    end else if (copy_write) begin
      if (index == INDEX_LANE_ENABLE) begin
        copy_lane_enable <= pwdata[3:0];
      end
      if (index == INDEX_MARKER_WAIT) begin
        copy_marker_wait <= pwdata[15:0];
      end
      if (index == INDEX_MIN_AMP) begin
        copy_min_amp <= pwdata[11:0];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (index == INDEX_LANE_CONFIG + 7'(2 * lane)) begin
          copy_shot_words[lane] <= pwdata[12:0];
          copy_pre_words[lane]  <= pwdata[18:16];
        end
        if (index == INDEX_LANE_CONFIG + 7'(2 * lane + 1)) begin
          copy_thr_offset[lane] <= pwdata[15:0];
          copy_thr_scale[lane]  <= pwdata[23:16];
        end
      end
    end
  end

  // core events into sticky interrupt bits
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      event_ack_n_p        <= 1'b1;
      event_capture_q <= 1'b0;
    end else begin
      event_capture_q <= 1'b0;
      if (event_req_p && event_ack_n_p) begin
        event_ack_n_p        <= 1'b0;
        event_capture_q <= 1'b1;
      end else if (!event_req_p) begin
        event_ack_n_p        <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (event_req_p && event_ack_n_p) begin
      event_data_p <= event_data_c;
    end
  end

  logic [7:0] irq_set;
  logic [7:0] irq_clear;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      core_run_d <= 1'b0;
    end else begin
      core_run_d <= core_run;
    end
  end

  assign irq_set[6:0] = event_capture_q ? event_data_p : 7'd0;
  assign irq_set[7]   = core_run_d && !core_run;
  assign irq_clear    = (pclk_write && index == INDEX_IRQ_STATUS) ? pwdata[7:0] : 8'd0;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // core side

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_EXEC,
    CORE_TEMPLATE,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        req_c;
  logic        event_ack_n_sync;
  logic        event_ack_c;
  logic [6:0]  op_index;
  logic        op_write;
  logic [23:0] op_wdata;

  lrx_sync #(.WIDTH(1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_p),
    .q     (req_c)
  );

  lrx_sync #(.WIDTH(1)) u_event_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (event_ack_n_p),
    .q     (event_ack_n_sync)
  );

  assign event_ack_c = !event_ack_n_sync;

  logic exec;
  logic exec_write;
  logic exec_read;
  logic [31:0] read_value;

  // read sources, in the order of read_select
  localparam int READ_SOURCES = 40;
  localparam int READ_LANE_CONFIG = 7;
  localparam int READ_LANE_COUNTER = 15;
  localparam int READ_TOP_COUNTER = 35;

  logic [READ_SOURCES-1:0]       read_select;
  logic [READ_SOURCES-1:0][31:0] read_source;

  assign exec       = (core_state == CORE_EXEC);
  assign exec_write = exec && op_write;
  assign exec_read  = exec && !op_write;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      ack_n_c    <= 1'b1;
      tpl_req    <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_c && ack_n_c) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          core_state <= CORE_EXEC;
        end
        CORE_EXEC: begin
          if (op_index == INDEX_TPL_DATA) begin
            tpl_req    <= 1'b1;
            core_state <= CORE_TEMPLATE;
          end else begin
            ack_n_c    <= 1'b0;
            core_state <= CORE_DONE;
          end
        end
        CORE_TEMPLATE: begin
          if (tpl_done) begin
            tpl_req    <= 1'b0;
            ack_n_c    <= 1'b0;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!req_c) begin
            ack_n_c    <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && req_c && ack_n_c) begin
      op_index <= payload_index;
      op_write <= payload_write;
      op_wdata <= payload_data;
    end
  end

  // Read data has no reset, so a core reset never changes it while the pclk
  // side may be sampling it.
  always_ff @(posedge core_clk) begin
    if (exec_read) begin
      rdata_c <= read_value;
    end else if (core_state == CORE_TEMPLATE && tpl_done) begin
      rdata_c <= {16'd0, tpl_rdata};
    end
  end

  assign tpl_write = op_write;
  assign tpl_addr  = op_wdata[23:16];
  assign tpl_wdata = op_wdata[15:0];

  assign code_write      = exec_write && op_index == INDEX_CODE_NEXT;
  assign code_write_addr = op_wdata[7:0];

  // shadows
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid       <= 1'b0;
      cfg_lane_enable <= RESET_LANE_ENABLE;
      cfg_marker_wait <= RESET_MARKER_WAIT;
      cfg_min_amp     <= RESET_MIN_AMP;
      for (int lane = 0; lane < 4; lane++) begin
        cfg_shot_words[13*lane +: 13] <= RESET_SHOT_WORDS;
        cfg_pre_words[3*lane +: 3]    <= RESET_PRE_WORDS;
        cfg_thr_scale[8*lane +: 8]    <= RESET_THR_SCALE;
        cfg_thr_offset[16*lane +: 16] <= RESET_THR_OFFSET;
      end
    end else if (exec_write) begin
      if (op_index == INDEX_COMMIT) begin
        cfg_valid <= 1'b1;
      end
      if (op_index == INDEX_LANE_ENABLE) begin
        cfg_lane_enable <= op_wdata[3:0];
      end
      if (op_index == INDEX_MARKER_WAIT) begin
        cfg_marker_wait <= op_wdata[15:0];
      end
      if (op_index == INDEX_MIN_AMP) begin
        cfg_min_amp <= op_wdata[11:0];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (op_index == INDEX_LANE_CONFIG + 7'(2 * lane)) begin
          cfg_shot_words[13*lane +: 13] <= op_wdata[12:0];
          cfg_pre_words[3*lane +: 3]    <= op_wdata[18:16];
        end
        if (op_index == INDEX_LANE_CONFIG + 7'(2 * lane + 1)) begin
          cfg_thr_offset[16*lane +: 16] <= op_wdata[15:0];
          cfg_thr_scale[8*lane +: 8]    <= op_wdata[23:16];
        end
      end
    end
  end

  // status counters
  logic [15:0] lane_count [4][5];
  logic [15:0] top_count [5];
  logic [4:0]  lane_events [4];
  logic [2:0]  top_events [5];

  // MARKERS_NO_SHOT counts up to four lanes' markers in one cycle
  assign top_events[0] = 3'(stat_skew_fault);
  assign top_events[1] = 3'(stat_queue_overflow);
  assign top_events[2] = stat_no_shot;
  assign top_events[3] = 3'(stat_missing_marker);
  assign top_events[4] = 3'(stat_fit);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_counters
    assign lane_events[lane] = {stat_window[lane], stat_drop[lane], stat_abort[lane], stat_short[lane], stat_slip[lane]};
    for (genvar kind = 0; kind < 5; kind++) begin : g_kind
      lrx_event_counter u_counter (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .events      (lane_events[lane][kind]),
        .clear       (exec_read && read_select[READ_LANE_COUNTER + 5 * lane + kind]),
        .count       (lane_count[lane][kind])
      );
    end
  end

  for (genvar kind = 0; kind < 5; kind++) begin : g_top_counters
    lrx_event_counter #(.EVENT_BITS(3)) u_counter (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .events      (top_events[kind]),
      .clear       (exec_read && read_select[READ_TOP_COUNTER + kind]),
      .count       (top_count[kind])
    );
  end

  // Read select, decoded a cycle ahead of the read mux, because the mux gathers counters from the
  // whole top and the decode and the gather do not fit one core cycle together.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_DECODE) begin
      read_select[0] <= op_index == INDEX_CODE_NEXT;
      read_select[1] <= op_index == INDEX_LANE_ENABLE;
      read_select[2] <= op_index == INDEX_MARKER_WAIT;
      read_select[3] <= op_index == INDEX_MIN_AMP;
      read_select[4] <= op_index == INDEX_PERF_ITER;
      read_select[5] <= op_index == INDEX_PERF_FIT;
      read_select[6] <= op_index == INDEX_LEVEL;
      for (int lane = 0; lane < 4; lane++) begin
        read_select[READ_LANE_CONFIG + 2 * lane]     <= op_index == INDEX_LANE_CONFIG + 7'(2 * lane);
        read_select[READ_LANE_CONFIG + 2 * lane + 1] <= op_index == INDEX_LANE_CONFIG + 7'(2 * lane + 1);
        for (int kind = 0; kind < 5; kind++) begin
          read_select[READ_LANE_COUNTER + 5 * lane + kind] <= op_index == INDEX_LANE_COUNTER + 7'(8 * lane + kind);
        end
      end
      for (int kind = 0; kind < 5; kind++) begin
        read_select[READ_TOP_COUNTER + kind] <= op_index == INDEX_TOP_COUNTER + 7'(kind);
      end
    end
  end

  // core read mux
  assign read_source[0] = {23'd0, code_armed, code_next};
  assign read_source[1] = {28'd0, cfg_lane_enable};
  assign read_source[2] = {16'd0, cfg_marker_wait};
  assign read_source[3] = {20'd0, cfg_min_amp};
  assign read_source[4] = {24'd0, perf_iter_max};
  assign read_source[5] = {20'd0, perf_fit_max};
  assign read_source[6] = {23'd0, report_level};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_sources
    assign read_source[READ_LANE_CONFIG + 2 * lane] = {13'd0, cfg_pre_words[3*lane +: 3], 3'd0, cfg_shot_words[13*lane +: 13]};
    assign read_source[READ_LANE_CONFIG + 2 * lane + 1] = {8'd0, cfg_thr_scale[8*lane +: 8], cfg_thr_offset[16*lane +: 16]};
    for (genvar kind = 0; kind < 5; kind++) begin : g_kind
      assign read_source[READ_LANE_COUNTER + 5 * lane + kind] = {16'd0, lane_count[lane][kind]};
    end
  end

  for (genvar kind = 0; kind < 5; kind++) begin : g_top_sources
    assign read_source[READ_TOP_COUNTER + kind] = {16'd0, top_count[kind]};
  end

  always_comb begin
    read_value = '0;
    for (int source = 0; source < READ_SOURCES; source++) begin
      read_value = read_value | (read_source[source] & {32{read_select[source]}});
    end
  end

  // core events towards the interrupt bits
  logic [6:0] events_now;
  logic [6:0] events_pending;
  logic       event_launch;

  assign events_now   = {|stat_drop, |stat_abort, |stat_slip, stat_missing_marker, stat_no_shot != 3'd0, stat_queue_overflow, stat_skew_fault};
  assign event_launch = !event_req_c && !event_ack_c && (events_pending != 7'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_req_c         <= 1'b0;
      events_pending <= '0;
    end else begin
      if (event_req_c && event_ack_c) begin
        event_req_c <= 1'b0;
      end else if (event_launch) begin
        event_req_c <= 1'b1;
      end
      if (event_launch) begin
        events_pending <= events_now;
      end else begin
        events_pending <= events_pending | events_now;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (event_launch) begin
      event_data_c <= events_pending;
    end
  end

endmodule
