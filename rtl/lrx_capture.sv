// Candidate capture: opens an 8-word window for every candidate word and writes it to the
// write bank with its header in the tag bytes. A window starts cfg_pre_words before its
// candidate, or right after the previous window when that is later, so at most two windows
// are open. The stream is written with a fixed lag of max(cfg_pre_words, 2) words from a
// 7-word history, which keeps each word in one entry at a write pointer and reads it back by
// age, so only one entry is clocked a word. The lane's padding length and buffer budget assume
// that lag.
module lrx_capture (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        record_push,
  input  logic [2:0]  record_pre_words,
  input  logic [7:0]  record_shot_seq,
  input  logic [1:0]  record_lane,

  input  logic        dsp_valid,
  input  logic [39:0] dsp_data,
  input  logic        dsp_pad,
  input  logic [13:0] dsp_index,
  input  logic        dsp_first,
  input  logic        dsp_abort,
  input  logic [11:0] dsp_baseline,
  input  logic [3:0]  dsp_hit,

  input  logic        swap,
  output logic        idle,
  output logic [5:0]  window_count,

  output logic        write_valid,
  output logic [7:0]  write_addr,
  output logic [47:0] write_data,

  output logic        stat_window,
  output logic        stat_drop
);

  // record queue, pushed at word 0 into the threshold and popped at word 0 out of the correlator

  logic        queue_clk;
  logic [12:0] queue_entry [2];
  logic        queue_write_select;
  logic        queue_read_select;
  logic [12:0] queue_head;
  logic        take_record;

  assign take_record = dsp_valid && dsp_first;
  assign queue_head = queue_entry[queue_read_select];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write_select <= 1'b0;
      queue_read_select <= 1'b0;
    end else begin
      if (record_push) begin
        queue_write_select <= !queue_write_select;
      end
      if (take_record) begin
        queue_read_select <= !queue_read_select;
      end
    end
  end

  lrx_clock_gate u_queue_gate (
    .clk_in      (core_clk),
    .enable      (record_push),
    .test_enable (scan_en),
    .clk_out     (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_entry[queue_write_select] <= {record_lane, record_shot_seq, record_pre_words};
  end

  logic       record_clk;
  logic [2:0] pre_words;
  logic [2:0] lag;
  logic [7:0] shot_seq;
  logic [1:0] lane;
  logic [2:0] queue_lag;
  logic [2:0] pre_now;
  logic [2:0] lag_now;

  assign queue_lag = (queue_head[2:0] < 3'd2) ? 3'd2 : queue_head[2:0];
  assign pre_now = take_record ? queue_head[2:0] : pre_words;
  assign lag_now = take_record ? queue_lag : lag;

  lrx_clock_gate u_record_gate (
    .clk_in      (core_clk),
    .enable      (take_record),
    .test_enable (scan_en),
    .clk_out     (record_clk)
  );

  always_ff @(posedge record_clk) begin
    pre_words <= queue_head[2:0];
    lag <= queue_lag;
    shot_seq <= queue_head[10:3];
    lane <= queue_head[12:11];
  end

  // input stage: the word and the indices that depend only on it

  logic        word_valid;
  logic        word_live;
  logic        word_first;
  logic        word_abort;
  logic        word_hit;
  logic        word_pad;
  logic [13:0] word_index;
  logic [39:0] word_data;
  logic [11:0] word_baseline;
  logic [9:0]  word_fill;
  logic [13:0] word_start;
  logic [3:0]  word_position;
  logic [7:1]  word_lag_select;
  logic        word_direct;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_live <= 1'b0;
      word_first <= 1'b0;
      word_abort <= 1'b0;
      word_hit <= 1'b0;
    end else begin
      word_valid <= dsp_valid;
      word_live <= dsp_valid && !dsp_abort;
      word_first <= take_record;
      word_abort <= dsp_valid && dsp_abort;
      word_hit <= dsp_valid && !dsp_abort && !dsp_pad && dsp_hit != 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    word_pad <= dsp_pad;
    word_index <= dsp_index;
    word_data <= dsp_data;
    word_baseline <= dsp_baseline;
    word_fill <= 10'((dsp_baseline + 12'd2) >> 2);
    word_start <= dsp_index - 14'(pre_now);
    word_position <= dsp_index[3:0] - 4'(lag_now);
    for (int age = 1; age <= 7; age++) begin
      word_lag_select[age] <= lag_now == 3'(age);
    end
    word_direct <= pre_now == lag_now;
  end

  // history of the last 7 words; entries from before word 0 read as padding

  logic [7:1]  history_pad;
  logic [9:0]  fill_code;
  logic        write_fill;
  logic [39:0] write_history;
  logic [39:0] write_samples;

  lrx_capture_history u_history (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .read_age   (lag_now),
    .read_data  (write_history)
  );

  always_ff @(posedge core_clk) begin
    if (word_first) begin
      fill_code <= word_fill;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      history_pad <= '0;
    end else if (word_first) begin
      history_pad <= 7'b1111110;
    end else if (word_valid) begin
      history_pad <= {history_pad[6:1], 1'b0};
    end
  end

  // The lag is decoded at the input stage, so the fill select sees one line per age.
  always_comb begin
    write_fill = 1'b0;
    for (int age = 1; age <= 7; age++) begin
      write_fill = write_fill | (history_pad[age] & word_lag_select[age]);
    end
  end

  always_comb begin
    if (word_first) begin
      write_samples = {4{word_fill}};
    end else if (write_fill) begin
      write_samples = {4{fill_code}};
    end else begin
      write_samples = write_history;
    end
  end

  // open windows: front is written next, back waits behind it

  logic        front_valid;
  logic [4:0]  front_slot;
  logic [13:0] front_start;
  logic [3:0]  front_last_position;
  logic [11:0] front_baseline;
  logic        front_chained;
  logic        back_valid;
  logic [4:0]  back_slot;
  logic [13:0] back_start;
  logic [11:0] back_baseline;
  logic        back_chained;
  logic        have_window;
  logic [13:0] next_free;
  logic [5:0]  allocated;

  assign idle = !front_valid && !back_valid;

  // candidates

  logic        have_window_now;
  logic        chained;
  logic [13:0] start_new;
  logic        candidate;
  logic [5:0]  allocated_base;
  logic [5:0]  count_base;
  logic        open_window;
  logic        drop_window;

  assign have_window_now = have_window && !word_first;
  assign chained = have_window_now && $signed(next_free) > $signed(word_start);
  assign start_new = chained ? next_free : word_start;
  assign candidate = word_hit && !(have_window_now && $signed(word_index) < $signed(next_free));
  assign allocated_base = swap ? 6'd0 : allocated;
  assign count_base = swap ? 6'd0 : window_count;
  assign open_window = candidate && !allocated_base[5];
  assign drop_window = candidate && allocated_base[5];

  // writes

  // While a window is at the front the write position lies within 7 words of its start,
  // so 4 bits of the difference are exact.
  logic [3:0]  write_offset;
  logic        write_front;
  logic        write_opened;
  logic        commit;
  logic [63:0] front_header;
  logic [7:0]  write_tag;

  assign write_offset = word_position - front_start[3:0];
  assign write_front = word_live && front_valid && !write_offset[3];
  assign write_opened = open_window && !chained && word_direct;
  // The window's last write position is kept beside its start, so the commit that steers
  // every window register is an equality rather than a subtraction.
  assign commit = word_live && front_valid && word_position == front_last_position;
  assign front_header = {27'd0, front_chained, lane, front_baseline, shot_seq, front_start};
  assign write_tag = write_front ? front_header[8 * write_offset[2:0] +: 8] : start_new[7:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_front || write_opened;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_front || write_opened) begin
      write_addr <= write_front ? {front_slot, write_offset[2:0]} : {allocated_base[4:0], 3'd0};
    end
    // loaded every cycle and used only with write_valid
    write_data <= {write_tag, write_samples};
  end

  // window registers

  logic front_stays;
  logic next_free_clk;
  logic back_clk;

  assign front_stays = front_valid && !commit;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
      have_window <= 1'b0;
      allocated <= '0;
      window_count <= '0;
      stat_window <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      stat_window <= commit;
      stat_drop <= drop_window;
      window_count <= count_base + 6'(commit);

      if (word_abort) begin
        front_valid <= 1'b0;
        back_valid <= 1'b0;
        allocated <= count_base;
      end else begin
        allocated <= allocated_base + 6'(open_window);
        if (commit) begin
          front_valid <= back_valid || open_window;
          back_valid <= 1'b0;
        end else if (open_window && front_valid) begin
          back_valid <= 1'b1;
        end else if (open_window) begin
          front_valid <= 1'b1;
        end
      end

      if (candidate) begin
        have_window <= 1'b1;
      end else if (word_first) begin
        have_window <= 1'b0;
      end
    end
  end

  lrx_clock_gate u_next_free_gate (
    .clk_in      (core_clk),
    .enable      (candidate),
    .test_enable (scan_en),
    .clk_out     (next_free_clk)
  );

  always_ff @(posedge next_free_clk) begin
    next_free <= start_new + 14'd8;
  end

  // The front is loaded in most cycles, so it stays on the core clock.
  always_ff @(posedge core_clk) begin
    if (commit && back_valid) begin
      front_slot <= back_slot;
      front_start <= back_start;
      front_last_position <= back_start[3:0] + 4'd7;
      front_baseline <= back_baseline;
      front_chained <= back_chained;
    end else if (!front_stays) begin
      // loaded whether or not a window opens, since an empty front is never read
      front_slot <= allocated_base[4:0];
      front_start <= start_new;
      front_last_position <= start_new[3:0] + 4'd7;
      front_baseline <= word_baseline;
      front_chained <= chained;
    end
  end

  lrx_clock_gate u_back_gate (
    .clk_in      (core_clk),
    .enable      (open_window && front_stays),
    .test_enable (scan_en),
    .clk_out     (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_slot <= allocated_base[4:0];
    back_start <= start_new;
    back_baseline <= word_baseline;
    back_chained <= chained;
  end

endmodule
