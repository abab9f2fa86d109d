// ============================================================================
// xcheck_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  logic       clk;
  logic       rst_n;
  logic       fe0_clk;
  logic [1:0] fe0_i;
  logic [1:0] fe0_q;
  logic       fe1_clk;
  logic [1:0] fe1_i;
  logic [1:0] fe1_q;
  logic       spi_sclk;
  logic       spi_csn;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq;
  wire        err;
  logic       tm_in;
  wire        tm_out;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  integer     unknown;

  kinneret_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe0_clk   (fe0_clk),
    .fe0_i     (fe0_i),
    .fe0_q     (fe0_q),
    .fe1_clk   (fe1_clk),
    .fe1_i     (fe1_i),
    .fe1_q     (fe1_q),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .err       (err),
    .tm_in     (tm_in),
    .tm_out    (tm_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  initial clk = 1'b0;
  always #4.255 clk = ~clk;
  initial fe0_clk = 1'b0;
  always #30.545 fe0_clk = ~fe0_clk;
  initial fe1_clk = 1'b0;
  always #30.555 fe1_clk = ~fe1_clk;

  // Every output that the board reads, sampled on each core edge
  task automatic check_outputs(input string when);
    if ((^{spi_miso, irq, err, tm_out, scan_out}) === 1'bx) begin
      $display("XCHECK FAIL %s at %t: spi_miso %b irq %b err %b tm_out %b scan_out %b",
               when, $time, spi_miso, irq, err, tm_out, scan_out);
      unknown = unknown + 1;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    unknown   = 0;
    rst_n     = 1'b0;
    spi_sclk  = 1'b0;
    spi_csn   = 1'b1;
    spi_mosi  = 1'b0;
    tm_in     = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 4'd0;
    fe0_i     = 2'd0;
    fe0_q     = 2'd1;
    fe1_i     = 2'd2;
    fe1_q     = 2'd3;

    // Reset of the minimum length, then release while select is high
    #250;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    check_outputs("after reset");

    // A few microseconds of sample traffic with no host access
    repeat (600) begin
      @(posedge clk);
      check_outputs("in traffic");
    end

    if (unknown == 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $display("XCHECK FAIL: %0d samples with an unknown output", unknown);
    end
    $finish;
  end

  // Samples change on the falling edge of their clock
  always @(negedge fe0_clk) begin
    fe0_i <= fe0_i + 2'd1;
    fe0_q <= fe0_q ^ 2'd2;
  end
  always @(negedge fe1_clk) begin
    fe1_i <= fe1_i ^ 2'd1;
    fe1_q <= fe1_q + 2'd1;
  end

endmodule
