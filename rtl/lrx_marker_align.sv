// Marker alignment: cuts the buffered word stream into records on the shot markers.
// It discards words until a marker is at the buffer head, holds it until the top releases or
// drops it, then sends the record's words numbered from 0, followed by padding words that let
// the correlator and the capture finish the record. The released configuration is kept for
// the record, and the copy for the threshold and correlator changes only with word 0.
module lrx_marker_align (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [39:0] head_data,
  input  logic        head_marker,
  output logic        pop,
  input  logic        flush,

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

  output logic        word_valid,
  output logic [39:0] word_data,
  output logic        word_pad,
  output logic [13:0] word_index,
  output logic        word_first,
  output logic        word_abort,

  output logic [15:0] dsp_code,
  output logic [7:0]  dsp_thr_scale,
  output logic [15:0] dsp_thr_offset,
  output logic [2:0]  record_pre_words,
  output logic [7:0]  record_shot_seq,
  output logic [1:0]  record_lane,

  output logic        stat_short,
  output logic        stat_abort
);

  typedef enum logic [1:0] {
    HUNT = 2'd0,
    HOLD = 2'd1,
    RUN  = 2'd2
  } state_t;

  // input registers

  logic        release_in;
  logic        drop_in;
  logic [12:0] shot_words_in;
  logic [2:0]  pre_words_in;
  logic [7:0]  thr_scale_in;
  logic [15:0] thr_offset_in;
  logic [15:0] code_in;
  logic [7:0]  shot_seq_in;
  logic [1:0]  lane_in;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_in <= 1'b0;
      drop_in <= 1'b0;
    end else begin
      release_in <= mark_release;
      drop_in <= mark_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    shot_words_in <= cfg_shot_words;
    pre_words_in <= cfg_pre_words;
    thr_scale_in <= cfg_thr_scale;
    thr_offset_in <= cfg_thr_offset;
    code_in <= cfg_code;
    shot_seq_in <= cfg_shot_seq;
    lane_in <= cfg_lane;
  end

  // record configuration, loaded on release

  logic [13:0] record_last_index;
  logic [15:0] record_code;
  logic [7:0]  record_thr_scale;
  logic [15:0] record_thr_offset;

  // control

  state_t      state;
  state_t      state_next;
  logic        started;
  logic [13:0] index;
  logic [4:0]  pad_left;
  logic        abort_pending;
  logic        padding;
  logic [13:0] word_number;
  logic        send_word;
  logic        end_record;
  logic        end_abort;
  logic        short_record;
  logic        abort_record;
  logic        load_record;
  logic [2:0]  lag;
  logic [4:0]  pad_words;

  assign padding = pad_left != 5'd0;
  assign word_number = started ? index : 14'd0;
  assign lag = (record_pre_words < 3'd2) ? 3'd2 : record_pre_words;

  // The correlator looks 4 words ahead and the last window can end 7 words after the record,
  // both seen through the capture's write lag.
  assign pad_words = 5'd11 + 5'(lag);

  always_comb begin
    state_next = state;
    pop = 1'b0;
    send_word = 1'b0;
    end_record = 1'b0;
    end_abort = 1'b0;
    short_record = 1'b0;
    abort_record = 1'b0;
    load_record = 1'b0;

    if (flush) begin
      state_next = HUNT;
      if (state == RUN) begin
        abort_record = 1'b1;
        end_record = started;
        end_abort = started;
      end
    end else begin
      case (state)
        HUNT: begin
          if (head_valid && head_marker) begin
            state_next = HOLD;
          end else if (head_valid) begin
            pop = 1'b1;
          end
        end

        HOLD: begin
          if (release_in) begin
            state_next = RUN;
            load_record = 1'b1;
          end else if (drop_in) begin
            state_next = HUNT;
            pop = 1'b1;
          end
        end

        default: begin
          if (head_valid && !padding) begin
            if (head_marker && started) begin
              state_next = HOLD;
              short_record = 1'b1;
              end_record = 1'b1;
            end else begin
              pop = 1'b1;
              send_word = 1'b1;
              if (word_number == record_last_index) begin
                state_next = HUNT;
                end_record = 1'b1;
              end
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= HUNT;
      started <= 1'b0;
      index <= '0;
      pad_left <= '0;
      abort_pending <= 1'b0;
      mark_ready <= 1'b0;
      stat_short <= 1'b0;
      stat_abort <= 1'b0;
    end else begin
      state <= state_next;
      mark_ready <= state_next == HOLD;
      stat_short <= short_record;
      stat_abort <= abort_record;

      if (load_record || flush) begin
        started <= 1'b0;
      end else if (send_word) begin
        started <= 1'b1;
      end

      if (send_word) begin
        index <= word_number + 14'd1;
      end else if (padding) begin
        index <= index + 14'd1;
      end

      if (end_record) begin
        pad_left <= pad_words;
        abort_pending <= end_abort;
      end else if (padding) begin
        pad_left <= pad_left - 5'd1;
        abort_pending <= 1'b0;
      end
    end
  end

  // record and word 0 configuration
  logic record_clk;
  logic dsp_clk;

  lrx_clock_gate u_record_gate (
    .clk_in      (core_clk),
    .enable      (load_record),
    .test_enable (scan_en),
    .clk_out     (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_last_index <= 14'(shot_words_in) - 14'd1;
    record_pre_words <= pre_words_in;
    record_shot_seq <= shot_seq_in;
    record_lane <= lane_in;
    record_code <= code_in;
    record_thr_scale <= thr_scale_in;
    record_thr_offset <= thr_offset_in;
  end

  lrx_clock_gate u_dsp_gate (
    .clk_in      (core_clk),
    .enable      (send_word && !started),
    .test_enable (scan_en),
    .clk_out     (dsp_clk)
  );

  always_ff @(posedge dsp_clk) begin
    dsp_code <= record_code;
    dsp_thr_scale <= record_thr_scale;
    dsp_thr_offset <= record_thr_offset;
  end

  // word stream

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_pad <= 1'b0;
      word_first <= 1'b0;
      word_abort <= 1'b0;
    end else begin
      word_valid <= send_word || padding;
      word_pad <= padding;
      word_first <= send_word && !started;
      word_abort <= padding && abort_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    word_index <= send_word ? word_number : index;
    word_data <= send_word ? head_data : 40'd0;
  end

endmodule
