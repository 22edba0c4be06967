// Lane PHY model replaying a generated word stream
`timescale 1ns/1fs
module lrx_tb_phy (
  input  logic        rx_clk,
  output logic [39:0] rx_data,
  output logic        rx_marker,
  output logic        rx_valid
);

  localparam int Depth = 262144;

  // stream entry: [39:0] samples, [40] marker, [41] valid, [42] end of stream
  logic [43:0] stream [0:Depth-1];
  int unsigned position = 0;
  bit running = 0;
  bit finished = 0;

  task automatic load(input string path);
    for (int i = 0; i < Depth; i++)
      stream[i] = 44'h400_0000_0000;
    $readmemh(path, stream);
  endtask

  task automatic start();
    running = 1;
  endtask

  task automatic stop();
    running = 0;
  endtask

  initial begin
    rx_data = '0;
    rx_marker = 1'b0;
    rx_valid = 1'b0;
  end

  // words change on the falling edge, half a period before the lane takes them
  always @(negedge rx_clk) begin
    if (!running) begin
      rx_valid = 1'b0;
      rx_marker = 1'b0;
    end else if (!finished) begin
      if (stream[position][42] || position == Depth - 1) begin
        finished = 1;
        rx_valid = 1'b0;
        rx_marker = 1'b0;
      end else begin
        rx_data = stream[position][39:0];
        rx_marker = stream[position][40] & stream[position][41];
        rx_valid = stream[position][41];
        position++;
      end
    end
  end

endmodule
