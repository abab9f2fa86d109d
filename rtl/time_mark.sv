// ============================================================================
// time_mark.sv  Time-mark input edge and output pulse
// ============================================================================

module time_mark (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tm_in,
  input  logic [15:0] window_count,
  input  logic [16:0] match,
  output logic        tm_event,
  output logic        tm_out
);

  localparam int PULSE_CYCLES = 8;

  logic        tm_in_synced;
  logic [1:0]  tm_in_valid_q;
  logic        tm_in_previous_q;
  logic        tm_event_q;
  logic [15:0] window_previous_q;
  logic        window_step;
  logic        pulse_start;
  logic        tm_out_q;
  logic [2:0]  pulse_count_q;

  // --------------------------------------------------------------------------
  // Input edge
  // --------------------------------------------------------------------------

  sync_2ff u_tm_in_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tm_in),
    .q     (tm_in_synced)
  );

  // The synchronizer holds a sample taken after the release from its second
  // edge on. Until then tm_in counts as high, so a tm_in that is high across
  // the release is a level and not an edge: an event needs a low sample first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tm_in_valid_q    <= 2'b00;
      tm_in_previous_q <= 1'b1;
      tm_event_q       <= 1'b0;
    end else begin
      tm_in_valid_q    <= {tm_in_valid_q[0], 1'b1};
      tm_in_previous_q <= tm_in_synced || !tm_in_valid_q[1];
      tm_event_q       <= tm_in_synced && !tm_in_previous_q;
    end
  end

  assign tm_event = tm_event_q;

  // --------------------------------------------------------------------------
  // Output pulse
  // --------------------------------------------------------------------------

  // The pulse starts when the counter steps onto the match value, so a match
  // written equal to the current count waits for the next lap.
  assign window_step = window_count != window_previous_q;
  assign pulse_start = match[16] && window_step && (window_count == match[15:0]) && !tm_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_previous_q <= 16'd0;
      tm_out_q          <= 1'b0;
      pulse_count_q     <= 3'd0;
    end else begin
      window_previous_q <= window_count;
      if (pulse_start) begin
        tm_out_q      <= 1'b1;
        pulse_count_q <= 3'd0;
      end else if (tm_out_q) begin
        pulse_count_q <= pulse_count_q + 3'd1;
        if (pulse_count_q == 3'(PULSE_CYCLES - 1)) begin
          tm_out_q <= 1'b0;
        end
      end
    end
  end

  // Straight from the flop to the pad for the 12 ns clock-to-pin budget
  assign tm_out = tm_out_q;

endmodule
