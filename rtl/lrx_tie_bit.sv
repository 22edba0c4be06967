// One constant bit from a pair of kit tie cells, so that a metal fix can flip it
module lrx_tie_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both cells stay in the layout, and only the wire from the chosen one is
  // drawn, so changing the bit is a Metal1 and Metal2 change.
  (* keep *)
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep *)
  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
