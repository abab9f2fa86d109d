// ============================================================================
// sample_window.sv  Double-buffered 64-sample windows and window counter
// ============================================================================

module sample_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test_enable,
  input  logic        fifo_valid,
  input  logic [3:0]  fifo_sample,
  output logic        fifo_read,
  output logic        window_ready,
  output logic        ready_half,
  output logic [15:0] ready_number,
  input  logic        release_window,
  input  logic        read_half,
  input  logic [2:0]  read_lane_cycle,
  output logic [31:0] read_samples,
  output logic [15:0] window_count
);

  logic         fill_half_q;
  logic [5:0]   fill_count_q;
  logic [1:0]   half_full_q;
  logic [15:0]  half_number_q [2];
  logic [15:0]  window_count_q;
  logic         window_done;
  logic [1:0]   shift;
  logic [255:0] half0_samples;
  logic [255:0] half1_samples;
  logic [255:0] selected_half;

  // --------------------------------------------------------------------------
  // Fill control
  // --------------------------------------------------------------------------

  assign fifo_read   = fifo_valid && !half_full_q[fill_half_q];
  assign window_done = fifo_read && (fill_count_q == 6'd63);
  assign shift[0]    = fifo_read && !fill_half_q;
  assign shift[1]    = fifo_read && fill_half_q;

  // With both halves full the next half to fill is the older one
  assign window_ready = |half_full_q;
  assign ready_half   = (half_full_q == 2'b11) ? fill_half_q : half_full_q[1];
  assign ready_number = half_number_q[ready_half];
  assign window_count = window_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half_q      <= 1'b0;
      fill_count_q     <= 6'd0;
      window_count_q   <= 16'd0;
      half_number_q[0] <= 16'd0;
      half_number_q[1] <= 16'd0;
    end else begin
      if (fifo_read) begin
        fill_count_q <= fill_count_q + 6'd1;
      end
      if (window_done) begin
        fill_half_q                <= !fill_half_q;
        window_count_q             <= window_count_q + 16'd1;
        half_number_q[fill_half_q] <= window_count_q;
      end
    end
  end

  // A half that completes and the one released are never the same half,
  // because the filling half is never full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full_q <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (window_done && (fill_half_q == half[0])) begin
          half_full_q[half] <= 1'b1;
        end else if (release_window && window_ready && (ready_half == half[0])) begin
          half_full_q[half] <= 1'b0;
        end
      end
    end
  end

  // The scheduler releases only a half that it has been offered
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      release_needs_window: assert (!release_window || window_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Halves
  // --------------------------------------------------------------------------

  window_half u_half0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (gate_test_enable),
    .shift       (shift[0]),
    .sample      (fifo_sample),
    .samples     (half0_samples)
  );

  window_half u_half1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (gate_test_enable),
    .shift       (shift[1]),
    .sample      (fifo_sample),
    .samples     (half1_samples)
  );

  // --------------------------------------------------------------------------
  // Lane read
  // --------------------------------------------------------------------------

  assign selected_half = read_half ? half1_samples : half0_samples;
  assign read_samples  = selected_half[32 * read_lane_cycle +: 32];

endmodule
