// ============================================================================
// correlator.sv  Sideband products and the 20 lane adder trees
// ============================================================================

module correlator #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Lane-cycle m in cycle 7 + m
  input  logic [12*LANES-1:0]  wiped,
  input  logic [LANES-1:0]     subcarrier_cos_neg,
  input  logic [LANES-1:0]     subcarrier_sin_neg,
  input  logic [LANES-1:0]     lane_mask,

  // Lane-cycle m in cycle 8 + m
  input  logic [5*LANES-1:0]   code_bits,

  // Tree sums of lane-cycle m in cycle 10 + m, correlation k in 10k+9:10k
  output logic [199:0]         tree_sum
);

  localparam int HALF = (LANES + 1) / 2;

  // --------------------------------------------------------------------------
  // Cycle 7 + m: sideband values, upper I and Q then lower I and Q
  // --------------------------------------------------------------------------

  logic signed [6:0] sideband [LANES][4];

  for (genvar l = 0; l < LANES; l++) begin : g_sideband
    logic signed [6:0] wiped_i;
    logic signed [6:0] wiped_q;
    logic signed [6:0] a;
    logic signed [6:0] b;
    logic signed [6:0] c;
    logic signed [6:0] d;

    assign wiped_i = 7'(signed'(wiped[12*l +: 6]));
    assign wiped_q = 7'(signed'(wiped[12*l+6 +: 6]));
    assign a       = subcarrier_cos_neg[l] ? -wiped_i : wiped_i;
    assign b       = subcarrier_sin_neg[l] ? -wiped_q : wiped_q;
    assign c       = subcarrier_cos_neg[l] ? -wiped_q : wiped_q;
    assign d       = subcarrier_sin_neg[l] ? -wiped_i : wiped_i;

    // Masked lanes lie past a dumping epoch in its lane-cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sideband[l][0] <= 7'sd0;
        sideband[l][1] <= 7'sd0;
        sideband[l][2] <= 7'sd0;
        sideband[l][3] <= 7'sd0;
      end else if (lane_mask[l]) begin
        sideband[l][0] <= a + b;
        sideband[l][1] <= c - d;
        sideband[l][2] <= a - b;
        sideband[l][3] <= c + d;
      end else begin
        sideband[l][0] <= 7'sd0;
        sideband[l][1] <= 7'sd0;
        sideband[l][2] <= 7'sd0;
        sideband[l][3] <= 7'sd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 8 + m: code products and half trees
  // --------------------------------------------------------------------------

  // A product by -1 is taken as the inverted value here, and the missing +1
  // of each inverted lane is added back once per tap from the count below.
  logic signed [9:0] half_sum [20][2];
  logic [3:0]        negative_count [5];

  for (genvar k = 0; k < 20; k++) begin : g_half
    localparam int SIDE = k / 10;
    localparam int TAP  = (k % 10) / 2;
    localparam int PART = k % 2;

    logic signed [9:0] sum_low;
    logic signed [9:0] sum_high;

    always_comb begin
      logic signed [6:0] product;
      sum_low  = 10'sd0;
      sum_high = 10'sd0;
      for (int l = 0; l < LANES; l++) begin
        product = sideband[l][2*SIDE+PART] ^ {7{code_bits[5*l+TAP]}};
        if (l < HALF) begin
          sum_low = sum_low + 10'(product);
        end else begin
          sum_high = sum_high + 10'(product);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_sum[k][0] <= 10'sd0;
        half_sum[k][1] <= 10'sd0;
      end else begin
        half_sum[k][0] <= sum_low;
        half_sum[k][1] <= sum_high;
      end
    end
  end

  for (genvar t = 0; t < 5; t++) begin : g_count
    logic [3:0] count;

    always_comb begin
      count = 4'd0;
      for (int l = 0; l < LANES; l++) begin
        count = count + {3'd0, code_bits[5*l+t]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        negative_count[t] <= 4'd0;
      end else begin
        negative_count[t] <= count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 9 + m: tree sums
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 20; k++) begin : g_tree
    localparam int TAP = (k % 10) / 2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tree_sum[10*k +: 10] <= 10'd0;
      end else begin
        tree_sum[10*k +: 10] <= half_sum[k][0] + half_sum[k][1] + $signed({6'd0, negative_count[TAP]});
      end
    end
  end

endmodule
