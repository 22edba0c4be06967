// Running baseline and mean absolute deviation (MAD) of the lane's samples over
// THRESHOLD_WINDOW samples. The window moves by whole words, so we keep one sum per word in
// two pointer buffers, where each real word overwrites the entry that leaves the window and
// no other entry is clocked. The baseline and MAD of a word describe the samples before it,
// and a padding word takes the rounded baseline as its samples and changes no state. Words
// leave after four cycles, or eight when the window is not a power of two and the divisions
// take three cycles each.
module lrx_threshold #(
  parameter int THRESHOLD_WINDOW = 128
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [39:0] word_data,
  input  logic        word_pad,
  input  logic [13:0] word_index,
  input  logic        word_first,
  input  logic        word_last,

  output logic        thr_valid,
  output logic [39:0] thr_data,
  output logic        thr_pad,
  output logic [13:0] thr_index,
  output logic        thr_first,
  output logic        thr_last,
  output logic [11:0] thr_baseline,
  output logic [11:0] thr_mad
);

  function automatic int bit_width(int value);
    int count;
    count = 0;
    while (value > 0) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  function automatic int trailing_zeros(int value);
    int count;
    count = 0;
    while (value % 2 == 0) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  localparam int WORDS = THRESHOLD_WINDOW / 4;
  localparam int SAMPLE_SUM_WIDTH = bit_width(1023 * THRESHOLD_WINDOW + WORDS / 2);
  localparam int DEVIATION_SUM_WIDTH = bit_width(4092 * THRESHOLD_WINDOW + THRESHOLD_WINDOW / 2);
  localparam int BASELINE_SHIFT = trailing_zeros(WORDS);
  localparam int MAD_SHIFT = BASELINE_SHIFT + 2;
  localparam int ODD_FACTOR = WORDS >> BASELINE_SHIFT;
  localparam int DIVIDE_LATENCY = (ODD_FACTOR == 1) ? 1 : 3;
  localparam int BUNDLE_WIDTH = 57;
  localparam int COUNT_WIDTH = bit_width(WORDS);

  // input stage
  logic        input_valid;
  logic [39:0] input_data;
  logic        input_pad;
  logic [13:0] input_index;
  logic        input_first;
  logic        input_last;
  logic [11:0] input_sum;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= word_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_data <= word_data;
    input_pad <= word_pad;
    input_index <= word_index;
    input_first <= word_first;
    input_last <= word_last;
    input_sum <= 12'(word_data[9:0]) + 12'(word_data[19:10]) + 12'(word_data[29:20]) + 12'(word_data[39:30]);
  end

  // Sample sum over the window. The sum starts from half the divisor instead of zero, so
  // that the baseline division rounds to nearest without an adder. The line itself is not
  // reset. Until it has been filled once, nothing is taken off the sum.
  logic                        sample_real;
  logic                        sample_sum_clk;
  logic [11:0]                 sample_oldest;
  logic [COUNT_WIDTH-1:0]      sample_line_count;
  logic [11:0]                 sample_leaving;
  logic [SAMPLE_SUM_WIDTH-1:0] sample_sum;

  assign sample_real = input_valid && !input_pad;
  assign sample_leaving = (sample_line_count == COUNT_WIDTH'(WORDS)) ? sample_oldest : 12'd0;

  // The sums' gates also open while the reset is asserted. A reset held from time zero makes no
  // edge in a two-state simulation, so there the reset value is only taken on a clock edge.
  lrx_clock_gate u_sample_sum_gate (
    .clk_in      (core_clk),
    .enable      (sample_real || !core_rst_n),
    .test_enable (scan_en),
    .clk_out     (sample_sum_clk)
  );

  always_ff @(posedge sample_sum_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_line_count <= '0;
      sample_sum <= SAMPLE_SUM_WIDTH'(WORDS / 2);
    end else begin
      if (sample_line_count != COUNT_WIDTH'(WORDS)) begin
        sample_line_count <= sample_line_count + 1'b1;
      end
      sample_sum <= sample_sum + SAMPLE_SUM_WIDTH'(input_sum) - SAMPLE_SUM_WIDTH'(sample_leaving);
    end
  end

  lrx_delay_line #(
    .WIDTH (12),
    .DEPTH (WORDS)
  ) u_sample_line (
    .core_clk,
    .core_rst_n,
    .scan_en,
    .write      (sample_real),
    .write_data (input_sum),
    .oldest     (sample_oldest)
  );

  // baseline, DIVIDE_LATENCY cycles behind the sum
  logic [11:0] baseline;

  lrx_thr_divider #(
    .DIVIDEND_WIDTH (SAMPLE_SUM_WIDTH - BASELINE_SHIFT),
    .DIVISOR        (ODD_FACTOR),
    .QUOTIENT_WIDTH (12)
  ) u_baseline_divider (
    .core_clk,
    .dividend (sample_sum[SAMPLE_SUM_WIDTH-1:BASELINE_SHIFT]),
    .quotient (baseline)
  );

  // words wait here for the baseline in force at their arrival
  logic                    summed_valid [DIVIDE_LATENCY];
  logic [BUNDLE_WIDTH-1:0] summed_word [DIVIDE_LATENCY];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int s = 0; s < DIVIDE_LATENCY; s++) begin
        summed_valid[s] <= 1'b0;
      end
    end else begin
      summed_valid[0] <= input_valid;
      for (int s = 1; s < DIVIDE_LATENCY; s++) begin
        summed_valid[s] <= summed_valid[s-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    summed_word[0] <= {input_pad, input_index, input_first, input_last, input_data};
    for (int s = 1; s < DIVIDE_LATENCY; s++) begin
      summed_word[s] <= summed_word[s-1];
    end
  end

  logic        waiting_pad;
  logic [39:0] waiting_data;

  assign waiting_pad = summed_word[DIVIDE_LATENCY-1][56];
  assign waiting_data = summed_word[DIVIDE_LATENCY-1][39:0];

  // Deviations from the baseline in force. Each is kept as its ones' complement magnitude and
  // sign, and the signs are added back in the next stage.
  logic [12:0] difference [4];
  logic [9:0]  pad_sample;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      difference[i] = {1'b0, waiting_data[10*i +: 10], 2'b00} - {1'b0, baseline};
    end
  end

  assign pad_sample = 10'((baseline + 12'd2) >> 2);

  logic                    deviation_valid;
  logic [BUNDLE_WIDTH-1:0] deviation_word;
  logic [11:0]             deviation_baseline;
  logic [11:0]             deviation_magnitude [4];
  logic [3:0]              deviation_negative;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      deviation_valid <= 1'b0;
    end else begin
      deviation_valid <= summed_valid[DIVIDE_LATENCY-1];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      deviation_magnitude[i] <= difference[i][11:0] ^ {12{difference[i][12]}};
      deviation_negative[i] <= difference[i][12];
    end
    deviation_word <= {summed_word[DIVIDE_LATENCY-1][56:40], waiting_pad ? {4{pad_sample}} : waiting_data};
    deviation_baseline <= baseline;
  end

  // deviation of the word
  logic                    word_deviation_valid;
  logic [BUNDLE_WIDTH-1:0] word_deviation_word;
  logic [11:0]             word_deviation_baseline;
  logic [13:0]             word_deviation;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_deviation_valid <= 1'b0;
    end else begin
      word_deviation_valid <= deviation_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    word_deviation <= 14'(deviation_magnitude[0]) + 14'(deviation_magnitude[1]) + 14'(deviation_magnitude[2])
                    + 14'(deviation_magnitude[3]) + 14'(deviation_negative[0]) + 14'(deviation_negative[1])
                    + 14'(deviation_negative[2]) + 14'(deviation_negative[3]);
    word_deviation_word <= deviation_word;
    word_deviation_baseline <= deviation_baseline;
  end

  // deviation sum over the window, started and filled like the sample sum
  logic                           deviation_real;
  logic                           deviation_sum_clk;
  logic [13:0]                    deviation_oldest;
  logic [COUNT_WIDTH-1:0]         deviation_line_count;
  logic                           deviation_line_full;
  logic [13:0]                    deviation_leaving;
  logic [DEVIATION_SUM_WIDTH-1:0] deviation_sum;

  assign deviation_real = word_deviation_valid && !word_deviation_word[56];
  assign deviation_leaving = deviation_line_full ? deviation_oldest : 14'd0;

  lrx_clock_gate u_deviation_sum_gate (
    .clk_in      (core_clk),
    .enable      (deviation_real || !core_rst_n),
    .test_enable (scan_en),
    .clk_out     (deviation_sum_clk)
  );

  always_ff @(posedge deviation_sum_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      deviation_line_count <= '0;
      deviation_line_full <= 1'b0;
      deviation_sum <= DEVIATION_SUM_WIDTH'(THRESHOLD_WINDOW / 2);
    end else begin
      if (!deviation_line_full) begin
        deviation_line_count <= deviation_line_count + 1'b1;
      end
      // A registered flag instead of the count compare keeps the sum's loop short.
      if (deviation_line_count == COUNT_WIDTH'(WORDS - 1)) begin
        deviation_line_full <= 1'b1;
      end
      deviation_sum <= deviation_sum + DEVIATION_SUM_WIDTH'(word_deviation) - DEVIATION_SUM_WIDTH'(deviation_leaving);
    end
  end

  lrx_delay_line #(
    .WIDTH (14),
    .DEPTH (WORDS)
  ) u_deviation_line (
    .core_clk,
    .core_rst_n,
    .scan_en,
    .write      (deviation_real),
    .write_data (word_deviation),
    .oldest     (deviation_oldest)
  );

  // MAD, DIVIDE_LATENCY cycles behind the deviation sum
  lrx_thr_divider #(
    .DIVIDEND_WIDTH (DEVIATION_SUM_WIDTH - MAD_SHIFT),
    .DIVISOR        (ODD_FACTOR),
    .QUOTIENT_WIDTH (12)
  ) u_mad_divider (
    .core_clk,
    .dividend (deviation_sum[DEVIATION_SUM_WIDTH-1:MAD_SHIFT]),
    .quotient (thr_mad)
  );

  // output stage, where the words wait for the MAD
  logic                    settled_valid [DIVIDE_LATENCY];
  logic [BUNDLE_WIDTH-1:0] settled_word [DIVIDE_LATENCY];
  logic [11:0]             settled_baseline [DIVIDE_LATENCY];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int s = 0; s < DIVIDE_LATENCY; s++) begin
        settled_valid[s] <= 1'b0;
      end
    end else begin
      settled_valid[0] <= word_deviation_valid;
      for (int s = 1; s < DIVIDE_LATENCY; s++) begin
        settled_valid[s] <= settled_valid[s-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    settled_word[0] <= word_deviation_word;
    settled_baseline[0] <= word_deviation_baseline;
    for (int s = 1; s < DIVIDE_LATENCY; s++) begin
      settled_word[s] <= settled_word[s-1];
      settled_baseline[s] <= settled_baseline[s-1];
    end
  end

  assign thr_valid = settled_valid[DIVIDE_LATENCY-1];
  assign {thr_pad, thr_index, thr_first, thr_last, thr_data} = settled_word[DIVIDE_LATENCY-1];
  assign thr_baseline = settled_baseline[DIVIDE_LATENCY-1];

endmodule
