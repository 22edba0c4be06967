// Top-side register stage for one lane's marker handshake and status pulses
module lrx_lane_port (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       lane_mark_ready,
  input  logic [4:0] lane_stat,
  output logic       lane_mark_release,
  output logic       lane_mark_drop,

  output logic       mark_ready,
  output logic [4:0] stat,
  input  logic       mark_release,
  input  logic       mark_drop
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_ready        <= 1'b0;
      stat              <= '0;
      lane_mark_release <= 1'b0;
      lane_mark_drop    <= 1'b0;
    end else begin
      mark_ready        <= lane_mark_ready;
      stat              <= lane_stat;
      lane_mark_release <= mark_release;
      lane_mark_drop    <= mark_drop;
    end
  end

endmodule
