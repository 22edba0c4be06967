// Pulse-code template store: one 256 x 16 SRAM shared by trigger reads and APB
module lrx_templates (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        trig_req,
  input  logic [7:0]  trig_addr,
  output logic        trig_valid,
  output logic [15:0] trig_code,

  input  logic        apb_req,
  input  logic        apb_write,
  input  logic [7:0]  apb_addr,
  input  logic [15:0] apb_wdata,
  output logic        apb_done,
  output logic [15:0] apb_rdata
);

  logic        mem_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic [7:0]  addr_q;
  logic [15:0] write_data_q;
  logic [15:0] read_data;
  logic [15:0] read_data_q;

  logic        apb_busy_q;
  logic [2:0]  trig_stage_q;
  logic [2:0]  apb_stage_q;
  logic        apb_issue;

  // A trigger read wins the cycle, and the APB access follows one cycle
  // later. Trigger edges are at least two cycles apart, so APB never waits
  // longer.
  assign apb_issue = apb_req && !apb_busy_q && !trig_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q   <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
      apb_busy_q     <= 1'b0;
      trig_stage_q   <= '0;
      apb_stage_q    <= '0;
    end else begin
      mem_enable_q   <= trig_req || apb_issue;
      write_enable_q <= apb_issue && apb_write;
      read_enable_q  <= trig_req || (apb_issue && !apb_write);
      trig_stage_q   <= {trig_stage_q[1:0], trig_req};
      apb_stage_q    <= {apb_stage_q[1:0], apb_issue};
      if (apb_issue) begin
        apb_busy_q <= 1'b1;
      end else if (apb_stage_q[2]) begin
        apb_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trig_req) begin
      addr_q <= trig_addr;
    end else if (apb_issue) begin
      addr_q       <= apb_addr;
      write_data_q <= apb_wdata;
    end
  end

  lrx_sram_1p_256x16 u_sram (
    .clk          (clk),
    .mem_enable   (mem_enable_q),
    .write_enable (write_enable_q),
    .read_enable  (read_enable_q),
    .addr         (addr_q),
    .write_data   (write_data_q),
    .read_data    (read_data)
  );

  // read data register at the SRAM pins
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  assign trig_valid = trig_stage_q[2];
  assign trig_code  = read_data_q;
  assign apb_done   = apb_stage_q[2];
  assign apb_rdata  = read_data_q;

endmodule
