// ============================================================================
// fe_capture.sv  Front-end sample capture and overrun event
// ============================================================================

module fe_capture (
  input  logic       fe_clock,
  input  logic       fe_rst_n,
  input  logic [1:0] fe_i,
  input  logic [1:0] fe_q,
  input  logic       fifo_full,
  output logic       fifo_write,
  output logic [3:0] fifo_sample,
  input  logic       clk,
  input  logic       rst_n,
  output logic       overrun
);

  logic [3:0] sample_q;
  logic       sample_valid_q;
  logic       drop;
  logic       overrun_toggle_q;
  logic       overrun_synced;
  logic       overrun_seen_q;
  logic       overrun_q;

  // --------------------------------------------------------------------------
  // Pad capture
  // --------------------------------------------------------------------------

  // These flops take the pads with no logic in front of them, so the 2 ns
  // input hold is met with a short clock tree.
  always_ff @(posedge fe_clock or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      sample_q       <= 4'd0;
      sample_valid_q <= 1'b0;
    end else begin
      sample_q       <= {fe_i, fe_q};
      sample_valid_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write and drop
  // --------------------------------------------------------------------------

  assign fifo_write  = sample_valid_q && !fifo_full;
  assign fifo_sample = sample_q;
  assign drop        = sample_valid_q && fifo_full;

  always_ff @(posedge fe_clock or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      overrun_toggle_q <= 1'b0;
    end else if (drop) begin
      overrun_toggle_q <= !overrun_toggle_q;
    end
  end

  // --------------------------------------------------------------------------
  // Overrun event in the core clock
  // --------------------------------------------------------------------------

  sync_2ff u_overrun_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overrun_toggle_q),
    .q     (overrun_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen_q <= 1'b0;
      overrun_q      <= 1'b0;
    end else begin
      overrun_seen_q <= overrun_synced;
      overrun_q      <= overrun_synced != overrun_seen_q;
    end
  end

  assign overrun = overrun_q;

endmodule
