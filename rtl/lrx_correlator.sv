// Matched filter for the record's 16-chip pulse code, four positions per word. The correlation
// of word n at position p takes the 16 samples from 4n+p on, so word n is output when word n+4
// arrives, from a four-word history. Chip signs are applied by inverting samples, and the
// inversions and the word's baseline are removed again by one correction per word. The code,
// scale and offset are taken when a record's first word arrives, so the previous record's last
// words finish with their own settings.
module lrx_correlator (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        thr_valid,
  input  logic [39:0] thr_data,
  input  logic        thr_pad,
  input  logic [13:0] thr_index,
  input  logic        thr_first,
  input  logic        thr_last,
  input  logic [11:0] thr_baseline,
  input  logic [11:0] thr_mad,

  input  logic [15:0] cfg_code,
  input  logic [7:0]  cfg_thr_scale,
  input  logic [15:0] cfg_thr_offset,

  output logic        dsp_valid,
  output logic [39:0] dsp_data,
  output logic        dsp_pad,
  output logic [13:0] dsp_index,
  output logic        dsp_first,
  output logic        dsp_last,
  output logic [11:0] dsp_baseline,
  output logic [11:0] dsp_mad,
  output logic [63:0] dsp_corr,
  output logic [3:0]  dsp_hit
);

  logic record_start;

  assign record_start = thr_valid && thr_first;

  // record settings
  logic        settings_clk;
  logic        offset_clk;
  logic [15:0] record_code;
  logic [7:0]  record_scale;
  logic [15:0] record_offset;
  logic        offset_load;

  lrx_clock_gate u_settings_gate (
    .clk_in      (core_clk),
    .enable      (record_start),
    .test_enable (scan_en),
    .clk_out     (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    record_code <= cfg_code;
    record_scale <= cfg_thr_scale;
  end

  // Chip signs, one copy of the code per sample position to keep each fanout at ten. Each
  // copy has its own clock gate, because synthesis merges flip-flops that share their data
  // input and clock, and a merged inverted copy no longer starts independent of its twin.
  logic [15:0] chip_minus [4];

  assign chip_minus[0] = ~record_code;

  for (genvar copy = 1; copy < 4; copy++) begin : g_code_copy
    logic        copy_clk;
    logic [15:0] code_copy;

    lrx_clock_gate u_copy_gate (
      .clk_in      (core_clk),
      .enable      (record_start),
      .test_enable (scan_en),
      .clk_out     (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      code_copy <= cfg_code;
    end

    assign chip_minus[copy] = ~code_copy;
  end

  // The offset is taken one cycle later because the word ahead of the first one in the
  // pipeline still compares against the old offset in that cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offset_load <= 1'b0;
    end else begin
      offset_load <= record_start;
    end
  end

  lrx_clock_gate u_offset_gate (
    .clk_in      (core_clk),
    .enable      (offset_load),
    .test_enable (scan_en),
    .clk_out     (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    record_offset <= cfg_thr_offset;
  end

  // code constants
  logic [4:0]  minus_count;
  logic [4:0]  minus_chips;
  logic [17:0] inversion_constant;
  logic [3:0]  half_balance;
  logic        balance_negative;

  always_comb begin
    minus_count = '0;
    for (int c = 0; c < 16; c++) begin
      minus_count = minus_count + 5'(!record_code[c]);
    end
  end

  always_ff @(posedge core_clk) begin
    minus_chips <= minus_count;
  end

  // With N minus chips, the sum of chip signs is 2 * (8 - N).
  assign balance_negative = minus_chips > 5'd8;
  assign half_balance = balance_negative ? 4'(minus_chips - 5'd8) : 4'(5'd8 - minus_chips);
  assign inversion_constant = 18'(minus_chips) * 18'd4092 + 18'd3 + 18'(balance_negative);

  // word history, entry 3 oldest
  logic        history_clk;
  logic [3:0]  history_valid;
  logic [39:0] history_data [4];
  logic        history_pad [4];
  logic [13:0] history_index [4];
  logic        history_first [4];
  logic        history_last [4];
  logic [11:0] history_baseline [4];
  logic [11:0] history_mad [4];

  lrx_clock_gate u_history_gate (
    .clk_in      (core_clk),
    .enable      (thr_valid),
    .test_enable (scan_en),
    .clk_out     (history_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      history_valid <= '0;
    end else if (thr_valid) begin
      history_valid <= thr_first ? 4'b0001 : {history_valid[2:0], 1'b1};
    end
  end

  always_ff @(posedge history_clk) begin
    history_data[0] <= thr_data;
    history_pad[0] <= thr_pad;
    history_index[0] <= thr_index;
    history_first[0] <= thr_first;
    history_last[0] <= thr_last;
    history_baseline[0] <= thr_baseline;
    history_mad[0] <= thr_mad;
    for (int e = 1; e < 4; e++) begin
      history_data[e] <= history_data[e-1];
      history_pad[e] <= history_pad[e-1];
      history_index[e] <= history_index[e-1];
      history_first[e] <= history_first[e-1];
      history_last[e] <= history_last[e-1];
      history_baseline[e] <= history_baseline[e-1];
      history_mad[e] <= history_mad[e-1];
    end
  end

  // signed samples, chip c of position p at sample p+c, summed in groups of four chips
  logic [199:0] window;
  logic [9:0]   signed_sample [4][16];
  logic [11:0]  chip_group_sum [4][4];

  assign window = {thr_data, history_data[0], history_data[1], history_data[2], history_data[3]};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 16; c++) begin
        signed_sample[p][c] = window[10*(p+c) +: 10] ^ {10{chip_minus[p][c]}};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 4; g++) begin
        chip_group_sum[p][g] = 12'(signed_sample[p][4*g]) + 12'(signed_sample[p][4*g+1])
                             + 12'(signed_sample[p][4*g+2]) + 12'(signed_sample[p][4*g+3]);
      end
    end
  end

  // baseline times half the chip sign sum; half_balance is at most 8
  logic [11:0] oldest_baseline;
  logic [14:0] baseline_product;

  assign oldest_baseline = history_baseline[3];
  assign baseline_product = half_balance[3] ? {oldest_baseline, 3'b000}
                          : (15'(oldest_baseline) & {15{half_balance[0]}})
                          + ({2'b00, oldest_baseline, 1'b0} & {15{half_balance[1]}})
                          + ({1'b0, oldest_baseline, 2'b00} & {15{half_balance[2]}});

  // first stage: partial sums
  logic        partial_valid;
  logic [11:0] partial_group [4][4];
  logic [14:0] partial_baseline_product;
  logic [15:0] partial_scaled_mad_low;
  logic [15:0] partial_scaled_mad_high;
  logic [39:0] partial_data;
  logic        partial_pad;
  logic [13:0] partial_index;
  logic        partial_first;
  logic        partial_last;
  logic [11:0] partial_baseline;
  logic [11:0] partial_mad;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= thr_valid && history_valid[3] && !thr_first;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 4; g++) begin
        partial_group[p][g] <= chip_group_sum[p][g];
      end
    end
    partial_baseline_product <= baseline_product;
    partial_scaled_mad_low <= 16'(record_scale[3:0]) * 16'(history_mad[3]);
    partial_scaled_mad_high <= 16'(record_scale[7:4]) * 16'(history_mad[3]);
    partial_data <= history_data[3];
    partial_pad <= history_pad[3];
    partial_index <= history_index[3];
    partial_first <= history_first[3];
    partial_last <= history_last[3];
    partial_baseline <= history_baseline[3];
    partial_mad <= history_mad[3];
  end

  // second stage: chip totals, correction and scaled MAD
  logic [17:0] correction_quarter;

  // Quarter units, rounded up: inversions 4092 * N, plus or minus the baseline term.
  assign correction_quarter = inversion_constant + ({2'b00, partial_baseline_product, 1'b0} ^ {18{balance_negative}});

  logic        total_valid;
  logic [13:0] total_chips [4];
  logic [15:0] total_correction;
  logic [19:0] total_scaled_mad;
  logic [39:0] total_data;
  logic        total_pad;
  logic [13:0] total_index;
  logic        total_first;
  logic        total_last;
  logic [11:0] total_baseline;
  logic [11:0] total_mad;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= partial_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      total_chips[p] <= 14'(partial_group[p][0]) + 14'(partial_group[p][1]) + 14'(partial_group[p][2]) + 14'(partial_group[p][3]);
    end
    total_correction <= 16'(correction_quarter >> 2);
    total_scaled_mad <= 20'(partial_scaled_mad_low) + {partial_scaled_mad_high, 4'b0000};
    total_data <= partial_data;
    total_pad <= partial_pad;
    total_index <= partial_index;
    total_first <= partial_first;
    total_last <= partial_last;
    total_baseline <= partial_baseline;
    total_mad <= partial_mad;
  end

  // third stage: correlations and threshold
  logic        level_valid;
  logic [15:0] level_corr [4];
  logic [18:0] level_threshold;
  logic [39:0] level_data;
  logic        level_pad;
  logic [13:0] level_index;
  logic        level_first;
  logic        level_last;
  logic [11:0] level_baseline;
  logic [11:0] level_mad;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= total_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      level_corr[p] <= 16'(total_chips[p]) - total_correction;
    end
    level_threshold <= 19'(total_scaled_mad >> 2) + 19'(record_offset);
    level_data <= total_data;
    level_pad <= total_pad;
    level_index <= total_index;
    level_first <= total_first;
    level_last <= total_last;
    level_baseline <= total_baseline;
    level_mad <= total_mad;
  end

  // candidates
  logic [3:0] above;

  for (genvar p = 0; p < 4; p++) begin : g_above
    assign above[p] = signed'({{4{level_corr[p][15]}}, level_corr[p]}) >= signed'({1'b0, level_threshold});
  end

  // output stage
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dsp_valid <= 1'b0;
      dsp_hit <= '0;
    end else begin
      dsp_valid <= level_valid;
      dsp_hit <= (level_valid && !level_pad) ? above : 4'b0000;
    end
  end

  always_ff @(posedge core_clk) begin
    dsp_corr <= {level_corr[3], level_corr[2], level_corr[1], level_corr[0]};
    dsp_data <= level_data;
    dsp_pad <= level_pad;
    dsp_index <= level_index;
    dsp_first <= level_first;
    dsp_last <= level_last;
    dsp_baseline <= level_baseline;
    dsp_mad <= level_mad;
  end

endmodule
