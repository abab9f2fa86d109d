// ============================================================================
// pad_out.sv  Output pad wrapper, 30 mA driver
// ============================================================================

module pad_out (
  output wire pad,
  input  wire from_core
);

  // 30 mA driver for the 10 pF board load
  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (from_core)
  );

endmodule
