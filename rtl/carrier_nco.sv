// ============================================================================
// carrier_nco.sv  Lane carrier phases and carrier wipe-off
// ============================================================================

module carrier_nco #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Visit timing and state words
  input  logic [2:0]           slot_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]          read_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // Samples of lane-cycle m in cycle 6 + m
  input  logic [4*LANES-1:0]   samples,

  // Wiped samples of lane-cycle m in cycle 7 + m, I' in 12l+5:12l, Q' above
  output logic [12*LANES-1:0]  wiped,

  // W0 write-back, cycles 5 to 12
  output logic [31:0]          carrier_phase_new
);

  // l x rate with at most one adder, exact for l up to 8
  function automatic logic [31:0] lane_multiple(input logic [31:0] rate, input int l);
    case (l)
      0:       lane_multiple = 32'd0;
      1:       lane_multiple = rate;
      2:       lane_multiple = rate << 1;
      3:       lane_multiple = (rate << 1) + rate;
      4:       lane_multiple = rate << 2;
      5:       lane_multiple = (rate << 2) + rate;
      6:       lane_multiple = (rate << 2) + (rate << 1);
      7:       lane_multiple = (rate << 3) - rate;
      default: lane_multiple = rate << 3;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Visit constants
  // --------------------------------------------------------------------------

  logic [31:0] phase_start;
  logic [31:0] rate;
  logic [31:0] lane_rate [LANES];
  logic [31:0] base;
  logic [4:2]  load_clock;

  for (genvar p = 2; p <= 4; p++) begin : g_load_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_phase == 3'(p)),
      .test_enable (test_enable),
      .gclk        (load_clock[p])
    );
  end

  always_ff @(posedge load_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      phase_start <= 32'd0;
    end else begin
      phase_start <= read_word[31:0];
    end
  end

  always_ff @(posedge load_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      rate <= 32'd0;
    end else begin
      rate <= read_word[31:0];
    end
  end

  always_ff @(posedge load_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase_new <= 32'd0;
    end else begin
      carrier_phase_new <= phase_start + rate * 32'(8 * LANES);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 32'd0;
    end else if (slot_phase == 3'd4) begin
      base <= phase_start;
    end else begin
      base <= base + lane_multiple(rate, LANES);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_rate
    logic [31:0] rate_value;

    always_ff @(posedge load_clock[4] or negedge rst_n) begin
      if (!rst_n) begin
        rate_value <= 32'd0;
      end else begin
        rate_value <= lane_multiple(rate, l);
      end
    end

    assign lane_rate[l] = rate_value;
  end

  // --------------------------------------------------------------------------
  // Lane phases, top three bits, cycle 5 + m
  // --------------------------------------------------------------------------

  logic [2:0] octant [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_octant
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        octant[l] <= 3'd0;
      end else begin
        octant[l] <= 3'((base + lane_rate[l]) >> 29);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Wipe-off, cycle 6 + m
  // --------------------------------------------------------------------------

  // Product of two values of magnitude 1 or 3
  function automatic logic signed [4:0] product(input logic sign_a, input logic three_a,
                                                input logic sign_b, input logic three_b);
    logic signed [4:0] magnitude;
    magnitude = (three_a && three_b) ? 5'sd9 : ((three_a || three_b) ? 5'sd3 : 5'sd1);
    product   = (sign_a ^ sign_b) ? -magnitude : magnitude;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_wipe
    logic              i_sign;
    logic              i_three;
    logic              q_sign;
    logic              q_three;
    logic              cos_sign;
    logic              cos_three;
    logic              sin_sign;
    logic              sin_three;
    logic signed [5:0] wiped_i;
    logic signed [5:0] wiped_q;

    assign i_sign  = samples[4*l+3];
    assign i_three = samples[4*l+2];
    assign q_sign  = samples[4*l+1];
    assign q_three = samples[4*l];

    // Carrier table: cos 3 1 -1 -3 -3 -1 1 3, sin 1 3 3 1 -1 -3 -3 -1
    assign cos_sign  = octant[l][2] ^ octant[l][1];
    assign cos_three = ~(octant[l][1] ^ octant[l][0]);
    assign sin_sign  = octant[l][2];
    assign sin_three = octant[l][1] ^ octant[l][0];

    assign wiped_i = 6'(product(i_sign, i_three, cos_sign, cos_three))
                   + 6'(product(q_sign, q_three, sin_sign, sin_three));
    assign wiped_q = 6'(product(q_sign, q_three, cos_sign, cos_three))
                   - 6'(product(i_sign, i_three, sin_sign, sin_three));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wiped[12*l +: 12] <= 12'd0;
      end else begin
        wiped[12*l +: 12] <= {wiped_q, wiped_i};
      end
    end
  end

endmodule
