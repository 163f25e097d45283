// Lockup latch for scan chain hops, transparent while the clock is low.
module ecr_lockup (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  DLLx1_ASAP7_75t_R u_cell (
    .CLK (CLK),
    .D   (D),
    .Q   (Q)
  );

endmodule
