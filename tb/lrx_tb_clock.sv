// Free-running clock with a programmable period and start phase
`timescale 1ns/1fs
module lrx_tb_clock (
  input  logic enable,
  output logic clk
);

  longint unsigned period_fs = 8_000_000;
  longint unsigned phase_fs = 0;
  longint unsigned cycles = 0;

  task automatic configure(input longint unsigned period, input longint unsigned phase);
    period_fs = period;
    phase_fs = phase;
  endtask

  initial begin
    clk = 1'b0;
    wait (enable);
    #(phase_fs * 1fs);
    forever begin
      clk = 1'b1;
      cycles++;
      #((period_fs / 2) * 1fs);
      clk = 1'b0;
      #((period_fs - period_fs / 2) * 1fs);
    end
  end

endmodule
