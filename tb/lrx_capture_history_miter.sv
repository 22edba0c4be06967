// Pointer and shift capture histories on the same inputs, compared at every age written since reset
module lrx_capture_history_miter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        word_valid,
  input  logic [39:0] word_data,
  input  logic [2:0]  read_age
);

  logic [39:0] pointer_data;
  logic [39:0] shift_data;

  lrx_capture_history u_pointer (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .word_valid (word_valid),
    .word_data  (word_data),
    .read_age   (read_age),
    .read_data  (pointer_data)
  );

  lrx_capture_history_shift u_shift (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .word_valid (word_valid),
    .word_data  (word_data),
    .read_age   (read_age),
    .read_data  (shift_data)
  );

  // words written since reset, up to 7
  logic       reset_seen = 1'b0;
  logic [2:0] written;
  logic       age_loaded = 1'b0;
  logic [2:0] age;

  // The hold is written out, because the SystemVerilog frontend drops a register that is assigned
  // only in its reset branch.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written <= '0;
    end else if (word_valid && written != 3'd7) begin
      written <= written + 3'd1;
    end
  end

  // The read selects hold no value before the first clock edge, so the age is known from then on.
  always_ff @(posedge core_clk) begin
    age_loaded <= 1'b1;
    age <= read_age;
  end

  // Age 0 selects nothing in either history and is compared too.
  always_comb begin
    if (reset_seen && age_loaded && age <= written) begin
      assert (pointer_data == shift_data);
    end
  end

  // Lemmas for the induction. After a reset the pointer stays below 7, the entry a places behind it
  // holds the shift history's word of age a, and both selects follow the age they were decoded with.
  always_comb begin
    if (reset_seen) begin
      assert (u_pointer.write_pointer < 3'd7);
      for (int history_age = 1; history_age <= 7; history_age++) begin
        if (3'(history_age) <= written) begin
          assert (u_pointer.entries[(u_pointer.write_pointer + 7 - history_age) % 7]
                  == u_shift.history[history_age]);
        end
      end
    end
  end

  always_comb begin
    if (age_loaded) begin
      for (int history_age = 1; history_age <= 7; history_age++) begin
        assert (u_shift.word_lag_select[history_age] == (age == 3'(history_age)));
      end
      if (age == 3'd0) begin
        assert (u_pointer.read_select == '0);
      end else if (reset_seen && age <= written) begin
        for (int entry = 0; entry < 7; entry++) begin
          assert (u_pointer.read_select[entry] == (entry == (u_pointer.write_pointer + 7 - age) % 7));
        end
      end
    end
  end

endmodule
