// Deskew control: queues every trigger edge in order, a taken edge as a shot
// with its sequence number and pulse code and any other edge as an empty
// entry, and releases all enabled lanes on one cycle once each holds its
// marker for the shot at the head. A shot whose lanes are not all ready within
// SKEW_LIMIT cycles of the first is a skew fault. Each lane that showed no
// marker for an entry that has left owes one, which is dropped when it comes
// on its own. Markers of an empty entry or of an empty queue are dropped and
// counted once per lane.
module lrx_deskew (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        shot_trig,
  input  logic [3:0]  mark_ready,
  output logic [3:0]  mark_release,
  output logic [3:0]  mark_drop,
  output logic [15:0] shot_code,
  output logic [7:0]  shot_seq,

  input  logic [3:0]  lane_enable,
  input  logic [15:0] marker_wait,
  input  logic        cfg_valid,
  input  logic        code_write,
  input  logic [7:0]  code_write_addr,
  output logic [7:0]  code_next,
  output logic        code_armed,

  output logic        tpl_req,
  output logic [7:0]  tpl_addr,
  input  logic        tpl_valid,
  input  logic [15:0] tpl_code,

  output logic        stat_skew_fault,
  output logic        stat_queue_overflow,
  output logic [2:0]  stat_no_shot,
  output logic        stat_missing_marker
);

  // Legal lanes are at most 12 cycles apart: 9 for 8 words of skew, 1 for
  // drift within a record, 1 for the pointer synchronizer and 1 for the head
  // register. A lane raises mark_ready while it still sends padding, so the
  // padding adds nothing.
  localparam logic [4:0] SKEW_LIMIT = 5'd16;

  // A lane's mark_ready still shows the old marker for 4 cycles after a
  // release or drop leaves this unit, so it is ignored for 8.
  localparam logic [3:0] BLANK_CYCLES = 4'd8;

  // trigger edge
  logic trig_q;
  logic trig_prev_q;
  logic trig_edge;
  logic take_trigger;

  // Both edge registers reset to 1, so a trigger held high through the
  // release of reset is not taken as a shot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_q      <= 1'b1;
      trig_prev_q <= 1'b1;
    end else begin
      trig_q      <= shot_trig;
      trig_prev_q <= trig_q;
    end
  end

  assign trig_edge    = trig_q && !trig_prev_q;
  assign take_trigger = trig_edge && cfg_valid && code_armed;

  // code pointer and sequence number
  logic [7:0] seq_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_next  <= '0;
      code_armed <= 1'b0;
      seq_next   <= '0;
    end else begin
      if (code_write) begin
        code_next  <= code_write_addr;
        code_armed <= 1'b1;
      end else if (take_trigger) begin
        code_next <= code_next + 8'd1;
      end
      if (take_trigger) begin
        seq_next <= seq_next + 8'd1;
      end
    end
  end

  // edge queue, entry 0 is the head
  logic        entry_valid      [2];
  logic        entry_shot       [2];
  logic [7:0]  entry_seq        [2];
  logic [15:0] entry_code       [2];
  logic        entry_code_valid [2];
  logic [15:0] entry_age        [2];

  logic        next_valid       [2];
  logic        next_shot        [2];
  logic [7:0]  next_seq         [2];
  logic [15:0] next_code        [2];
  logic        next_code_valid  [2];
  logic [15:0] next_age         [2];
  logic [15:0] aged             [2];

  logic        head_answered;
  logic [4:0]  skew_count;
  logic        closing;
  logic [3:0]  owed;
  logic [3:0]  owed_now;
  logic [3:0]  owed_late;
  logic [3:0]  owed_held;
  logic [3:0]  debt_lanes;
  logic [15:0] owed_age;
  logic        owed_expired;
  logic [3:0]  shown;

  // lane readiness
  logic [3:0] blanked;
  logic [3:0] ready_seen;
  logic [3:0] ready_late;
  logic [3:0] ready_enabled;
  logic [3:0] ready_disabled;
  logic       any_ready;
  logic       all_ready;
  logic       head_valid;
  logic       head_shot;
  logic       head_empty;
  logic       head_settled;

  // A marker seen in the rest of the skew limit after a release belongs to
  // the released shot. An owing lane's marker is its debt when it comes with
  // no head or before an empty head is answered. At a shot it is held like
  // any other, and the skew limit tells the debt from the shot's own marker.
  assign owed_expired   = owed_age >= marker_wait;
  assign owed_now       = owed_expired ? 4'd0 : owed;
  assign owed_late      = (head_shot || (head_empty && head_answered)) ? 4'd0 : owed_now;
  assign debt_lanes     = owed_now | owed_held;
  assign ready_seen     = mark_ready & ~blanked;
  assign ready_late     = ready_seen & (closing ? 4'hF : owed_late);
  assign ready_enabled  = ready_seen & ~ready_late & lane_enable;
  assign ready_disabled = ready_seen & ~ready_late & ~lane_enable;
  assign any_ready      = (ready_enabled != 4'd0);
  assign all_ready      = (lane_enable != 4'd0) && (ready_enabled == lane_enable);
  assign head_valid     = entry_valid[0];
  assign head_shot      = entry_valid[0] && entry_shot[0];
  assign head_empty     = entry_valid[0] && !entry_shot[0];
  assign head_settled   = head_shot && entry_code_valid[0] && !closing;

  // head outcome
  logic release_now;
  logic settle_now;
  logic fault_now;
  logic missing_now;
  logic empty_done;
  logic empty_expired;
  logic evict;
  logic no_shot_now;
  logic dequeue;
  logic enqueue;
  logic overflow;
  logic [3:0] release_lanes;
  logic [3:0] drop_lanes;

  // A shot is retired only once its code has arrived, so template reads
  // always return to the oldest entry still waiting for one.
  // A release needs one lane that owes nothing, because markers of owing
  // lanes alone may all be debts.
  assign release_now   = head_settled && all_ready && (ready_enabled & ~debt_lanes) != 4'd0;
  assign settle_now    = head_settled && head_answered && skew_count == SKEW_LIMIT
                      && ((shown | ready_enabled) & lane_enable & ~debt_lanes) == 4'd0;
  assign fault_now     = head_settled && !release_now && head_answered && skew_count == SKEW_LIMIT
                      && !settle_now;
  assign missing_now   = head_settled && !any_ready && !head_answered && entry_age[0] >= marker_wait;
  assign empty_done    = head_empty && !closing && head_answered && skew_count == SKEW_LIMIT;
  assign empty_expired = head_empty && !closing && !any_ready && !head_answered && entry_age[0] >= marker_wait;
  assign no_shot_now   = !closing && (!head_valid || head_empty) && any_ready;

  // An empty head gives way to a new edge when the queue is full, because
  // its markers are due before the edge after next.
  assign evict    = trig_edge && entry_valid[1] && head_empty;
  assign dequeue  = release_now || fault_now || missing_now || empty_done || empty_expired || evict;
  assign enqueue  = trig_edge && (!entry_valid[1] || dequeue);
  assign overflow = take_trigger && entry_valid[1] && !dequeue;

  // Each valid entry ages by one, saturating. The increment is taken from
  // the registers, ahead of the dequeue select, because the age compare
  // already decides the dequeue in the same cycle.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      aged[slot] = entry_age[slot];
      if (entry_valid[slot] && entry_age[slot] != 16'hFFFF) begin
        aged[slot] = entry_age[slot] + 16'd1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      next_valid[slot]      = entry_valid[slot];
      next_shot[slot]       = entry_shot[slot];
      next_seq[slot]        = entry_seq[slot];
      next_code[slot]       = entry_code[slot];
      next_code_valid[slot] = entry_code_valid[slot];
      next_age[slot]        = aged[slot];
    end

    if (dequeue) begin
      next_valid[0]      = entry_valid[1];
      next_shot[0]       = entry_shot[1];
      next_seq[0]        = entry_seq[1];
      next_code[0]       = entry_code[1];
      next_code_valid[0] = entry_code_valid[1];
      next_age[0]        = aged[1];
      next_valid[1]      = 1'b0;
      next_code_valid[1] = 1'b0;
      next_age[1]        = entry_age[1];
    end

    if (tpl_valid && next_valid[0] && !next_code_valid[0]) begin
      next_code[0]       = tpl_code;
      next_code_valid[0] = 1'b1;
    end else if (tpl_valid && next_valid[1] && !next_code_valid[1]) begin
      next_code[1]       = tpl_code;
      next_code_valid[1] = 1'b1;
    end

    // An empty entry has no code to wait for.
    if (enqueue && !next_valid[0]) begin
      next_valid[0]      = 1'b1;
      next_shot[0]       = take_trigger;
      next_seq[0]        = seq_next;
      next_code_valid[0] = !take_trigger;
      next_age[0]        = '0;
    end else if (enqueue) begin
      next_valid[1]      = 1'b1;
      next_shot[1]       = take_trigger;
      next_seq[1]        = seq_next;
      next_code_valid[1] = !take_trigger;
      next_age[1]        = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        entry_valid[slot]      <= 1'b0;
        entry_code_valid[slot] <= 1'b0;
        entry_age[slot]        <= '0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        entry_valid[slot]      <= next_valid[slot];
        entry_code_valid[slot] <= next_code_valid[slot];
        entry_age[slot]        <= next_age[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      entry_shot[slot] <= next_shot[slot];
      entry_seq[slot]  <= next_seq[slot];
      entry_code[slot] <= next_code[slot];
    end
  end

  // Skew timer of the head. After a release it runs on to the limit while
  // closing, so that a lane enabled just after the release cannot offer the
  // released shot's marker to the next head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_answered <= 1'b0;
      skew_count    <= '0;
      closing       <= 1'b0;
    end else if (closing) begin
      if (skew_count == SKEW_LIMIT) begin
        closing    <= 1'b0;
        skew_count <= '0;
      end else begin
        skew_count <= skew_count + 5'd1;
      end
    end else if (release_now && skew_count != SKEW_LIMIT) begin
      head_answered <= 1'b0;
      closing       <= 1'b1;
      skew_count    <= skew_count + 5'd1;
    end else if (dequeue || settle_now || !head_valid) begin
      head_answered <= 1'b0;
      skew_count    <= '0;
    end else if (head_answered) begin
      if (skew_count != SKEW_LIMIT) begin
        skew_count <= skew_count + 5'd1;
      end
    end else if (any_ready) begin
      head_answered <= 1'b1;
      skew_count    <= 5'd1;
    end
  end

  // Markers owed by the lanes that showed none for an entry that has left
  // after some lane answered it, until the entry's age reaches
  // cfg_marker_wait. A shot answered only by owing lanes for the skew limit
  // keeps its place, and their markers pay the debts (settle).
  logic charge;

  assign charge = release_now || fault_now || (head_empty && head_answered && dequeue);

  // An owing lane's marker held at a shot stays a debt, also if the debt's
  // time runs out while it waits for the skew limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_held <= '0;
    end else if (dequeue || settle_now || !head_shot) begin
      owed_held <= '0;
    end else begin
      owed_held <= owed_held | (ready_enabled & owed_now);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed     <= '0;
      owed_age <= '0;
      shown    <= '0;
    end else begin
      if (charge) begin
        owed     <= ~(shown | ready_seen);
        owed_age <= aged[0];
      end else begin
        owed <= owed_now & ~(release_lanes | drop_lanes);
        if (owed_age != 16'hFFFF) begin
          owed_age <= owed_age + 16'd1;
        end
      end
      if (dequeue || settle_now || !head_valid) begin
        shown <= '0;
      end else if (!closing) begin
        shown <= shown | ((ready_enabled | ready_disabled) & ~owed_now);
      end
    end
  end

  // template read at a taken edge
  assign tpl_req  = enqueue && take_trigger;
  assign tpl_addr = code_next;

  // lane outputs
  assign release_lanes = release_now ? lane_enable : 4'd0;
  assign drop_lanes    = ready_late | ready_disabled
                       | ((fault_now || settle_now || no_shot_now) ? ready_enabled : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_release <= '0;
      mark_drop    <= '0;
    end else begin
      mark_release <= release_lanes;
      mark_drop    <= drop_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      shot_code <= entry_code[0];
      shot_seq  <= entry_seq[0];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_blank
    logic [3:0] blank_count;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        blank_count   <= '0;
        blanked[lane] <= 1'b0;
      end else if (release_lanes[lane] || drop_lanes[lane]) begin
        blank_count   <= BLANK_CYCLES;
        blanked[lane] <= 1'b1;
      end else if (blank_count != 4'd0) begin
        blank_count   <= blank_count - 4'd1;
        blanked[lane] <= (blank_count != 4'd1);
      end
    end
  end

  // markers counted without a shot
  logic [2:0] no_shot_markers;

  assign no_shot_markers = 3'(ready_enabled[0]) + 3'(ready_enabled[1]) + 3'(ready_enabled[2]) + 3'(ready_enabled[3]);

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_skew_fault     <= 1'b0;
      stat_queue_overflow <= 1'b0;
      stat_no_shot        <= '0;
      stat_missing_marker <= 1'b0;
    end else begin
      stat_skew_fault     <= fault_now;
      stat_queue_overflow <= overflow;
      stat_no_shot        <= (no_shot_now && cfg_valid) ? no_shot_markers : 3'd0;
      stat_missing_marker <= missing_now;
    end
  end

endmodule
