// ============================================================================
// window_half.sv  One 64-sample half of a sample window
// ============================================================================

module window_half (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         shift,
  input  logic [3:0]   sample,
  output logic [255:0] samples
);

  logic         half_clock;
  logic [255:0] samples_q;

  // The half is clocked only when a sample enters, about one core cycle in
  // seven, and every flop takes its neighbour so no write decode is needed.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gclk        (half_clock)
  );

  // New samples enter at the top, so after 64 shifts sample k sits in bits
  // 4k+3 to 4k.
  always_ff @(posedge half_clock or negedge rst_n) begin
    if (!rst_n) begin
      samples_q <= 256'd0;
    end else begin
      samples_q <= {sample, samples_q[255:4]};
    end
  end

  assign samples = samples_q;

endmodule
