// ============================================================================
// kinneret_chip.sv  Pad ring, supply pads and correlator core
// ============================================================================

module kinneret_chip (
  // Core clock and reset
  input  wire       clk,
  input  wire       rst_n,

  // Front-end 0
  input  wire       fe0_clk,
  input  wire [1:0] fe0_i,
  input  wire [1:0] fe0_q,

  // Front-end 1
  input  wire       fe1_clk,
  input  wire [1:0] fe1_i,
  input  wire [1:0] fe1_q,

  // SPI slave
  input  wire       spi_sclk,
  input  wire       spi_csn,
  input  wire       spi_mosi,
  output wire       spi_miso,

  // Interrupt, error and time marks
  output wire       irq,
  output wire       err,
  input  wire       tm_in,
  output wire       tm_out,

  // Test
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // Core side of the pads
  wire       core_clk;
  wire       core_rst_n;
  wire       core_fe0_clk;
  wire [1:0] core_fe0_i;
  wire [1:0] core_fe0_q;
  wire       core_fe1_clk;
  wire [1:0] core_fe1_i;
  wire [1:0] core_fe1_q;
  wire       core_spi_sclk;
  wire       core_spi_csn;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_irq;
  wire       core_err;
  wire       core_tm_in;
  wire       core_tm_out;
  wire       core_test_mode;
  wire       core_scan_en;
  wire [3:0] core_scan_in;
  wire [3:0] core_scan_out;

  // Signal pads
  pad_in  u_pad_clk          (.pad(clk         ), .to_core(core_clk));
  pad_in  u_pad_fe0_clk      (.pad(fe0_clk     ), .to_core(core_fe0_clk));
  pad_in  u_pad_fe0_i0       (.pad(fe0_i[0]    ), .to_core(core_fe0_i[0]));
  pad_in  u_pad_fe0_i1       (.pad(fe0_i[1]    ), .to_core(core_fe0_i[1]));
  pad_in  u_pad_fe0_q0       (.pad(fe0_q[0]    ), .to_core(core_fe0_q[0]));
  pad_in  u_pad_fe0_q1       (.pad(fe0_q[1]    ), .to_core(core_fe0_q[1]));
  pad_in  u_pad_fe1_clk      (.pad(fe1_clk     ), .to_core(core_fe1_clk));
  pad_in  u_pad_fe1_i0       (.pad(fe1_i[0]    ), .to_core(core_fe1_i[0]));
  pad_in  u_pad_fe1_i1       (.pad(fe1_i[1]    ), .to_core(core_fe1_i[1]));
  pad_in  u_pad_fe1_q0       (.pad(fe1_q[0]    ), .to_core(core_fe1_q[0]));
  pad_in  u_pad_fe1_q1       (.pad(fe1_q[1]    ), .to_core(core_fe1_q[1]));
  pad_in  u_pad_spi_sclk     (.pad(spi_sclk    ), .to_core(core_spi_sclk));
  pad_in  u_pad_spi_csn      (.pad(spi_csn     ), .to_core(core_spi_csn));
  pad_in  u_pad_spi_mosi     (.pad(spi_mosi    ), .to_core(core_spi_mosi));
  pad_in  u_pad_tm_in        (.pad(tm_in       ), .to_core(core_tm_in));
  pad_in  u_pad_rst_n        (.pad(rst_n       ), .to_core(core_rst_n));
  pad_in  u_pad_test_mode    (.pad(test_mode   ), .to_core(core_test_mode));
  pad_in  u_pad_scan_en      (.pad(scan_en     ), .to_core(core_scan_en));
  pad_in  u_pad_scan_in0     (.pad(scan_in[0]  ), .to_core(core_scan_in[0]));
  pad_in  u_pad_scan_in1     (.pad(scan_in[1]  ), .to_core(core_scan_in[1]));
  pad_in  u_pad_scan_in2     (.pad(scan_in[2]  ), .to_core(core_scan_in[2]));
  pad_in  u_pad_scan_in3     (.pad(scan_in[3]  ), .to_core(core_scan_in[3]));
  pad_out u_pad_spi_miso     (.pad(spi_miso    ), .from_core(core_spi_miso));
  pad_out u_pad_irq          (.pad(irq         ), .from_core(core_irq));
  pad_out u_pad_err          (.pad(err         ), .from_core(core_err));
  pad_out u_pad_tm_out       (.pad(tm_out      ), .from_core(core_tm_out));
  pad_out u_pad_scan_out0    (.pad(scan_out[0] ), .from_core(core_scan_out[0]));
  pad_out u_pad_scan_out1    (.pad(scan_out[1] ), .from_core(core_scan_out[1]));
  pad_out u_pad_scan_out2    (.pad(scan_out[2] ), .from_core(core_scan_out[2]));
  pad_out u_pad_scan_out3    (.pad(scan_out[3] ), .from_core(core_scan_out[3]));

  // Supply pads, by side
  pad_supply #(.KIND("VDD")) u_pad_vdd_l0 ();
  pad_supply #(.KIND("VSS")) u_pad_vss_l0 ();
  pad_supply #(.KIND("IOVDD")) u_pad_iovdd_l0 ();
  pad_supply #(.KIND("IOVSS")) u_pad_iovss_l0 ();
  pad_supply #(.KIND("VDD")) u_pad_vdd_r0 ();
  pad_supply #(.KIND("VDD")) u_pad_vdd_r1 ();
  pad_supply #(.KIND("VSS")) u_pad_vss_r0 ();
  pad_supply #(.KIND("VSS")) u_pad_vss_r1 ();
  pad_supply #(.KIND("IOVDD")) u_pad_iovdd_r0 ();
  pad_supply #(.KIND("IOVDD")) u_pad_iovdd_r1 ();
  pad_supply #(.KIND("IOVSS")) u_pad_iovss_r0 ();
  pad_supply #(.KIND("VDD")) u_pad_vdd_b0 ();
  pad_supply #(.KIND("VDD")) u_pad_vdd_b1 ();
  pad_supply #(.KIND("VSS")) u_pad_vss_b0 ();
  pad_supply #(.KIND("VSS")) u_pad_vss_b1 ();
  pad_supply #(.KIND("IOVDD")) u_pad_iovdd_b0 ();
  pad_supply #(.KIND("IOVDD")) u_pad_iovdd_b1 ();
  pad_supply #(.KIND("IOVSS")) u_pad_iovss_b0 ();
  pad_supply #(.KIND("IOVSS")) u_pad_iovss_b1 ();
  pad_supply #(.KIND("VDD")) u_pad_vdd_t0 ();
  pad_supply #(.KIND("VDD")) u_pad_vdd_t1 ();
  pad_supply #(.KIND("VDD")) u_pad_vdd_t2 ();
  pad_supply #(.KIND("VDD")) u_pad_vdd_t3 ();
  pad_supply #(.KIND("VSS")) u_pad_vss_t0 ();
  pad_supply #(.KIND("VSS")) u_pad_vss_t1 ();
  pad_supply #(.KIND("VSS")) u_pad_vss_t2 ();
  pad_supply #(.KIND("VSS")) u_pad_vss_t3 ();
  pad_supply #(.KIND("IOVDD")) u_pad_iovdd_t0 ();
  pad_supply #(.KIND("IOVSS")) u_pad_iovss_t0 ();
  pad_supply #(.KIND("IOVSS")) u_pad_iovss_t1 ();

  kinneret_core u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .fe0_clk    (core_fe0_clk),
    .fe0_i      (core_fe0_i),
    .fe0_q      (core_fe0_q),
    .fe1_clk    (core_fe1_clk),
    .fe1_i      (core_fe1_i),
    .fe1_q      (core_fe1_q),
    .spi_sclk   (core_spi_sclk),
    .spi_csn    (core_spi_csn),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso),
    .irq        (core_irq),
    .err        (core_err),
    .tm_in      (core_tm_in),
    .tm_out     (core_tm_out),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .scan_in    (core_scan_in),
    .scan_out   (core_scan_out)
  );

endmodule
