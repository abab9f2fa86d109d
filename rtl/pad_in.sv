// ============================================================================
// pad_in.sv  Input pad wrapper
// ============================================================================

module pad_in (
  input  wire pad,
  output wire to_core
);

  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (to_core)
  );

endmodule
