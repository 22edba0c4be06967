// Window bank handover and the top's read port. The capture writes one bank while the top
// reads the other. A bank with windows is handed over when the read side is free and no
// window is open, and reads are answered three edges after the request is registered.
module lrx_readout (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        capture_idle,
  input  logic [5:0]  capture_count,
  output logic        swap,
  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [47:0] write_data,

  output logic        bank0_enable,
  output logic        bank0_write,
  output logic        bank0_read,
  output logic [7:0]  bank0_addr,
  input  logic [47:0] bank0_data,
  output logic        bank1_enable,
  output logic        bank1_write,
  output logic        bank1_read,
  output logic [7:0]  bank1_addr,
  input  logic [47:0] bank1_data,
  output logic [47:0] bank_write_data,

  output logic        win_bank_ready,
  output logic [5:0]  win_count,
  input  logic        win_rd_req,
  input  logic [7:0]  win_rd_addr,
  output logic [47:0] win_rd_data,
  output logic        win_rd_valid,
  input  logic        win_free
);

  // input registers

  logic       read_request;
  logic [7:0] read_addr;
  logic       free_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_request <= 1'b0;
      free_request <= 1'b0;
    end else begin
      read_request <= win_rd_req;
      free_request <= win_free;
    end
  end

  always_ff @(posedge core_clk) begin
    read_addr <= win_rd_addr;
  end

  // bank state

  logic write_bank;
  logic release_bank;
  logic free_settle;

  assign release_bank = free_request && win_bank_ready;
  assign swap = !win_bank_ready && !free_settle && capture_idle && capture_count != 6'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_bank <= 1'b0;
      win_bank_ready <= 1'b0;
      win_count <= '0;
      free_settle <= 1'b0;
    end else begin
      free_settle <= release_bank;
      if (swap) begin
        write_bank <= !write_bank;
        win_bank_ready <= 1'b1;
        win_count <= capture_count;
      end else if (release_bank) begin
        win_bank_ready <= 1'b0;
        win_count <= '0;
      end
    end
  end

  // SRAM ports

  logic read_go;

  assign read_go = read_request && win_bank_ready;
  assign bank_write_data = write_data;

  always_comb begin
    if (write_bank) begin
      bank0_enable = read_go;
      bank0_write = 1'b0;
      bank0_read = read_go;
      bank0_addr = read_addr;
      bank1_enable = write_valid;
      bank1_write = write_valid;
      bank1_read = 1'b0;
      bank1_addr = write_addr;
    end else begin
      bank0_enable = write_valid;
      bank0_write = write_valid;
      bank0_read = 1'b0;
      bank0_addr = write_addr;
      bank1_enable = read_go;
      bank1_write = 1'b0;
      bank1_read = read_go;
      bank1_addr = read_addr;
    end
  end

  // read data, registered at the SRAM pins and again at the port

  logic        read_valid_sram;
  logic        read_bank_sram;
  logic        read_valid_pins;
  logic        read_bank_pins;
  logic [47:0] bank0_pins;
  logic [47:0] bank1_pins;
  logic        port_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid_sram <= 1'b0;
      read_valid_pins <= 1'b0;
      win_rd_valid <= 1'b0;
    end else begin
      read_valid_sram <= read_go;
      read_valid_pins <= read_valid_sram;
      win_rd_valid <= read_valid_pins;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank_sram <= !write_bank;
    read_bank_pins <= read_bank_sram;
    bank0_pins <= bank0_data;
    bank1_pins <= bank1_data;
  end

  lrx_clock_gate u_port_gate (
    .clk_in      (core_clk),
    .enable      (read_valid_pins),
    .test_enable (scan_en),
    .clk_out     (port_clk)
  );

  always_ff @(posedge port_clk) begin
    win_rd_data <= read_bank_pins ? bank1_pins : bank0_pins;
  end

endmodule
