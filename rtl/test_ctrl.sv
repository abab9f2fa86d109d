// ============================================================================
// test_ctrl.sv  Clock muxes, reset tree and test bypass
// ============================================================================

module test_ctrl (
  input  logic clk,
  input  logic fe0_clk,
  input  logic fe1_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic spi_csn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic corr_reset_request,
  input  logic fe0_reset_request,
  input  logic fe1_reset_request,
  output logic fe0_clock,
  output logic fe1_clock,
  output logic spi_clock,
  output logic core_rst_n,
  output logic corr_rst_n,
  output logic fe0_core_rst_n,
  output logic fe1_core_rst_n,
  output logic fe0_rst_n,
  output logic fe1_rst_n,
  output logic spi_rst_n,
  output logic spi_frame_rst_n,
  output logic gate_test_enable
);

  logic corr_release_q;
  logic fe0_release_q;
  logic fe1_release_q;

  // --------------------------------------------------------------------------
  // Clock muxes
  // --------------------------------------------------------------------------

  // Scan clocks every domain from the core clock pad
  clock_mux u_fe0_clock_mux (
    .clk0    (fe0_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (fe0_clock)
  );

  clock_mux u_fe1_clock_mux (
    .clk0    (fe1_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (fe1_clock)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_clock)
  );

  // --------------------------------------------------------------------------
  // Core clock resets
  // --------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Soft resets come from registers, so one more flop keeps these resets free
  // of glitches. Assertion follows core_rst_n at once and the request one
  // cycle later, release is on a clk edge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr_release_q <= 1'b0;
      fe0_release_q  <= 1'b0;
      fe1_release_q  <= 1'b0;
    end else begin
      corr_release_q <= !corr_reset_request;
      fe0_release_q  <= !fe0_reset_request;
      fe1_release_q  <= !fe1_reset_request;
    end
  end

  assign corr_rst_n     = test_mode ? rst_n : corr_release_q;
  assign fe0_core_rst_n = test_mode ? rst_n : fe0_release_q;
  assign fe1_core_rst_n = test_mode ? rst_n : fe1_release_q;

  // --------------------------------------------------------------------------
  // Front-end clock resets
  // --------------------------------------------------------------------------

  // The core side reset clears the front-end side asynchronously, and the
  // front-end clock releases it two edges after the core side.
  reset_sync u_fe0_reset (
    .clk       (fe0_clock),
    .rst_n_in  (fe0_core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe0_rst_n)
  );

  reset_sync u_fe1_reset (
    .clk       (fe1_clock),
    .rst_n_in  (fe1_core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe1_rst_n)
  );

  // --------------------------------------------------------------------------
  // SPI resets
  // --------------------------------------------------------------------------

  // SCLK runs only inside frames, so no synchronizer can release these. Both
  // are released while SCLK is idle, timed as recovery against its rising edge.
  assign spi_rst_n       = rst_n;
  assign spi_frame_rst_n = test_mode ? rst_n : (rst_n && !spi_csn);

  // --------------------------------------------------------------------------
  // Clock gate test enable
  // --------------------------------------------------------------------------

  assign gate_test_enable = scan_en;

endmodule
