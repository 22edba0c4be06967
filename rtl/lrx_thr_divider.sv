// Quotient of an unsigned value by an odd constant, registered. A divisor of 1 is one
// register. Otherwise the quotient comes from restoring division, a third of the dividend's
// bits in each of three stages, so the latency is one or three cycles.
module lrx_thr_divider #(
  parameter int DIVIDEND_WIDTH = 17,
  parameter int DIVISOR = 1,
  parameter int QUOTIENT_WIDTH = 12
) (
  input  logic                      core_clk,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  output logic [QUOTIENT_WIDTH-1:0] quotient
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

  localparam int STAGES = 3;
  localparam int CHUNK = (DIVIDEND_WIDTH + STAGES - 1) / STAGES;
  localparam int REMAINDER_WIDTH = bit_width(DIVISOR);
  localparam logic [REMAINDER_WIDTH:0] STEP_DIVISOR = (REMAINDER_WIDTH+1)'(DIVISOR);

  if (DIVISOR == 1) begin : g_register

    always_ff @(posedge core_clk) begin
      quotient <= QUOTIENT_WIDTH'(dividend);
    end

  end else begin : g_divide

    logic [REMAINDER_WIDTH-1:0] stage_remainder [STAGES+1];
    logic [DIVIDEND_WIDTH-1:0]  stage_dividend [STAGES+1];
    logic [DIVIDEND_WIDTH-1:0]  stage_quotient [STAGES+1];

    assign stage_remainder[0] = '0;
    assign stage_dividend[0] = dividend;
    assign stage_quotient[0] = '0;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      localparam int TOP = DIVIDEND_WIDTH - 1 - s * CHUNK;
      localparam int BOTTOM = (TOP - CHUNK + 1 > 0) ? TOP - CHUNK + 1 : 0;

      logic [REMAINDER_WIDTH:0]   step;
      logic [REMAINDER_WIDTH-1:0] remainder;
      logic [DIVIDEND_WIDTH-1:0]  partial_quotient;

      always_comb begin
        remainder = stage_remainder[s];
        partial_quotient = stage_quotient[s];
        for (int i = TOP; i >= BOTTOM; i--) begin
          step = {remainder, stage_dividend[s][i]};
          partial_quotient[i] = step >= STEP_DIVISOR;
          step = partial_quotient[i] ? step - STEP_DIVISOR : step;
          remainder = step[REMAINDER_WIDTH-1:0];
        end
      end

      always_ff @(posedge core_clk) begin
        stage_remainder[s+1] <= remainder;
        stage_dividend[s+1] <= stage_dividend[s];
        stage_quotient[s+1] <= partial_quotient;
      end
    end

    assign quotient = stage_quotient[STAGES][QUOTIENT_WIDTH-1:0];

  end

endmodule
