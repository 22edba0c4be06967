// Capture history of release 1.4 for the proofs: 7 words shifted on every word, read by age
module lrx_capture_history_shift (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [39:0] word_data,

  input  logic [2:0]  read_age,
  output logic [39:0] read_data
);

  logic        history_clk;
  logic [39:0] history [1:7];
  logic [7:1]  word_lag_select;

  lrx_clock_gate u_history_gate (
    .clk_in      (core_clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .clk_out     (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[1] <= word_data;
    for (int age = 2; age <= 7; age++) begin
      history[age] <= history[age - 1];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int age = 1; age <= 7; age++) begin
      word_lag_select[age] <= read_age == 3'(age);
    end
  end

  always_comb begin
    read_data = '0;
    for (int age = 1; age <= 7; age++) begin
      read_data = read_data | (history[age] & {40{word_lag_select[age]}});
    end
  end

endmodule
