// ============================================================================
// code_gen.sv  Code and subcarrier NCOs, code fetch and replicas
// ============================================================================

module code_gen #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pipe_rst_n,
  input  logic                 test_enable,

  // Visit timing and state words
  input  logic [2:0]           slot_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]          read_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 read_valid,

  // Code lengths minus one, code n in bits 12n+11:12n
  input  logic [191:0]         code_length,

  // Host requests
  input  logic                 code_req,
  input  logic                 code_write,
  input  logic [10:0]          code_addr,
  input  logic [31:0]          code_wdata,
  output logic                 code_ack,
  output logic [31:0]          code_rdata,

  // u_code0 (codes 0-7 even words), u_code1 (odd), u_code2, u_code3 (codes 8-15)
  output logic                 code0_enable,
  output logic                 code0_write,
  output logic [8:0]           code0_addr,
  output logic [31:0]          code0_wdata,
  output logic [31:0]          code0_wmask,
  input  logic [31:0]          code0_rdata,
  output logic                 code1_enable,
  output logic                 code1_write,
  output logic [8:0]           code1_addr,
  output logic [31:0]          code1_wdata,
  output logic [31:0]          code1_wmask,
  input  logic [31:0]          code1_rdata,
  output logic                 code2_enable,
  output logic                 code2_write,
  output logic [8:0]           code2_addr,
  output logic [31:0]          code2_wdata,
  output logic [31:0]          code2_wmask,
  input  logic [31:0]          code2_rdata,
  output logic                 code3_enable,
  output logic                 code3_write,
  output logic [8:0]           code3_addr,
  output logic [31:0]          code3_wdata,
  output logic [31:0]          code3_wmask,
  input  logic [31:0]          code3_rdata,

  // Replicas: code bit of lane l tap t in bit 5l+t (1 is -1), cycle 8 + m
  output logic [5*LANES-1:0]   code_bits,

  // Subcarrier signs and post-epoch lanes, cycle 7 + m
  output logic [LANES-1:0]     subcarrier_cos_neg,
  output logic [LANES-1:0]     subcarrier_sin_neg,
  output logic [LANES-1:0]     epoch_after,

  // Epoch in this visit and W0 write-back, cycles 5 to 12
  output logic                 epoch,
  output logic [27:0]          code_phase_new,
  output logic [23:0]          subcarrier_phase_new
);

  localparam int WINDOW = 8 * LANES;

  function automatic logic [18:0] lane_multiple(input logic [15:0] rate, input int l);
    logic [18:0] r;
    r = {3'd0, rate};
    case (l)
      0:       lane_multiple = 19'd0;
      1:       lane_multiple = r;
      2:       lane_multiple = r << 1;
      3:       lane_multiple = (r << 1) + r;
      4:       lane_multiple = r << 2;
      5:       lane_multiple = (r << 2) + r;
      6:       lane_multiple = (r << 2) + (r << 1);
      7:       lane_multiple = (r << 3) - r;
      default: lane_multiple = r << 3;
    endcase
  endfunction

  function automatic logic [23:0] sub_multiple(input logic [23:0] rate, input int l);
    case (l)
      0:       sub_multiple = 24'd0;
      1:       sub_multiple = rate;
      2:       sub_multiple = rate << 1;
      3:       sub_multiple = (rate << 1) + rate;
      4:       sub_multiple = rate << 2;
      5:       sub_multiple = (rate << 2) + rate;
      6:       sub_multiple = (rate << 2) + (rate << 1);
      7:       sub_multiple = (rate << 3) - rate;
      default: sub_multiple = rate << 3;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Clocks of the visit constants, one gate per load cycle
  // --------------------------------------------------------------------------

  logic [5:2] load_clock;

  for (genvar p = 2; p <= 5; p++) begin : g_load_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_phase == 3'(p)),
      .test_enable (test_enable),
      .gclk        (load_clock[p])
    );
  end

  // --------------------------------------------------------------------------
  // Cycle 2: chip of VL at sample 0 and the fetch addresses from W0
  // --------------------------------------------------------------------------

  logic [27:0]        w0_code_phase;
  logic [3:0]         w0_code_number;
  logic [2:0]         w0_spacing;
  logic [11:0]        w0_length_m1;
  logic signed [14:0] w0_vl_top;
  logic [11:0]        w0_vl_chip;
  logic [11:0]        w0_chip;
  logic [6:0]         w0_word;
  logic               w0_wrap;
  logic [5:0]         w0_even_word;

  assign w0_code_phase  = read_word[59:32];
  assign w0_code_number = read_word[87:84];
  assign w0_spacing     = read_word[90:88];
  assign w0_length_m1   = code_length[12*w0_code_number +: 12];

  // P - 2d with d = 2^13 (s + 1), taken in units of 2^14
  assign w0_vl_top  = $signed({1'b0, w0_code_phase[27:14]}) - $signed({11'd0, {1'b0, w0_spacing} + 4'd1});
  assign w0_vl_chip = w0_vl_top[13:2];
  assign w0_chip    = w0_vl_top[14] ? (w0_length_m1 + 12'd1 + w0_vl_chip) : w0_vl_chip;
  assign w0_word    = w0_chip[11:5];

  // The odd word of the pair is always w div 2; the even one wraps to word 0
  assign w0_wrap      = w0_word[0] && (w0_word[6:1] == w0_length_m1[11:6]);
  assign w0_even_word = w0_word[0] ? (w0_wrap ? 6'd0 : w0_word[6:1] + 6'd1) : w0_word[6:1];

  logic [27:0] code_phase;
  logic [2:0]  spacing;
  logic [11:0] length_m1;
  logic [11:0] chip_start;
  logic [15:0] fraction_start;
  logic [23:0] subcarrier_start;
  logic        fetch_valid;
  logic        fetch_pair;
  logic [8:0]  fetch_even_addr;
  logic [8:0]  fetch_odd_addr;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= (slot_phase == 3'd2) && read_valid;
    end
  end

  always_ff @(posedge load_clock[2] or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      code_phase       <= 28'd0;
      spacing          <= 3'd0;
      length_m1        <= 12'd0;
      chip_start       <= 12'd0;
      fraction_start   <= 16'd0;
      subcarrier_start <= 24'd0;
      fetch_pair       <= 1'b0;
      fetch_even_addr  <= 9'd0;
      fetch_odd_addr   <= 9'd0;
    end else begin
      code_phase       <= w0_code_phase;
      spacing          <= w0_spacing;
      length_m1        <= w0_length_m1;
      chip_start       <= w0_chip;
      fraction_start   <= {w0_vl_top[1:0], w0_code_phase[13:0]};
      subcarrier_start <= read_word[83:60];
      fetch_pair       <= w0_code_number[3];
      fetch_even_addr  <= {w0_code_number[2:0], w0_even_word};
      fetch_odd_addr   <= {w0_code_number[2:0], w0_word[6:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: rates from W1, distance to the epoch, chips left in the code
  // --------------------------------------------------------------------------

  logic [27:0] code_rate;
  logic [23:0] subcarrier_rate;
  logic [28:0] epoch_distance;
  logic [6:0]  chips_left;
  logic        first_odd;
  logic        pair;
  logic        late_wrap;
  logic        zero_fetch;
  logic [12:0] chips_to_end;
  logic        ends_in_second;

  assign chips_to_end = {1'b0, length_m1} + 13'd1 - {1'b0, chip_start[11:5], 5'd0};

  // The code ends inside the second word with chips of the pair left over:
  // the chips after the wrap then lie in word 0, a third word, which is read
  // from the even memory in cycle 4 (spec 3.4)
  assign ends_in_second = (chips_to_end > 13'd32) && (chips_to_end < 13'd64);

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      zero_fetch <= 1'b0;
    end else begin
      zero_fetch <= fetch_valid && ends_in_second;
    end
  end

  always_ff @(posedge load_clock[3] or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      code_rate       <= 28'd0;
      subcarrier_rate <= 24'd0;
      epoch_distance  <= 29'd0;
      chips_left      <= 7'd0;
      first_odd       <= 1'b0;
      pair            <= 1'b0;
      late_wrap       <= 1'b0;
    end else begin
      code_rate       <= read_word[59:32];
      subcarrier_rate <= read_word[83:60];
      epoch_distance  <= {length_m1 + 13'd1, 16'd0} - {1'b0, code_phase};
      chips_left      <= (chips_to_end >= 13'd64) ? 7'd64 : chips_to_end[6:0];
      first_odd       <= chip_start[5];
      pair            <= fetch_pair;
      late_wrap       <= ends_in_second;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 4: epoch, new phases, lane offsets
  // --------------------------------------------------------------------------

  logic [35:0]        code_advance;
  logic               epoch_reached;
  logic [27:0]        epoch_excess;
  logic [18:0]        lane_rate [LANES];
  logic [18:0]        cycle_step;
  logic [23:0]        subcarrier_rate_hold;

  assign code_advance = {8'd0, code_rate} * 36'(WINDOW);
  assign epoch_reached = (code_advance >= {7'd0, epoch_distance});
  assign epoch_excess  = code_advance[27:0] - epoch_distance[27:0];
  assign cycle_step   = lane_multiple(code_rate[15:0], LANES);

  always_ff @(posedge load_clock[4] or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      epoch                <= 1'b0;
      code_phase_new       <= 28'd0;
      subcarrier_phase_new <= 24'd0;
      subcarrier_rate_hold <= 24'd0;
    end else begin
      epoch                <= epoch_reached;
      code_phase_new       <= epoch_reached ? epoch_excess : (code_phase + code_advance[27:0]);
      subcarrier_phase_new <= subcarrier_start + subcarrier_rate * 24'(WINDOW);
      subcarrier_rate_hold <= subcarrier_rate;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_rate
    logic [18:0] rate_value;

    always_ff @(posedge load_clock[4] or negedge pipe_rst_n) begin
      if (!pipe_rst_n) begin
        rate_value <= 19'd0;
      end else begin
        rate_value <= lane_multiple(code_rate[15:0], l);
      end
    end

    assign lane_rate[l] = rate_value;
  end

  // --------------------------------------------------------------------------
  // Code memory read registers and host access
  // --------------------------------------------------------------------------

  logic [31:0] memory_rdata [4];
  logic [31:0] memory_data  [4];
  logic [1:0]  host_memory;
  logic [8:0]  host_word;
  logic        host_busy;
  logic        host_issue;
  logic        host_read_pending;
  logic [1:0]  host_memory_q;
  logic [3:0]  fetch_hit;
  logic [3:0]  host_hit;
  logic        fetch_busy;
  logic [8:0]  fetch_even_word;

  assign memory_rdata[0] = code0_rdata;
  assign memory_rdata[1] = code1_rdata;
  assign memory_rdata[2] = code2_rdata;
  assign memory_rdata[3] = code3_rdata;

  // Read data goes straight into these registers, beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_data[0] <= 32'd0;
      memory_data[1] <= 32'd0;
      memory_data[2] <= 32'd0;
      memory_data[3] <= 32'd0;
    end else begin
      memory_data[0] <= memory_rdata[0];
      memory_data[1] <= memory_rdata[1];
      memory_data[2] <= memory_rdata[2];
      memory_data[3] <= memory_rdata[3];
    end
  end

  assign host_memory = {code_addr[10], code_addr[0]};
  assign host_word   = {code_addr[9:7], code_addr[6:1]};
  assign fetch_busy  = fetch_valid || zero_fetch;
  assign host_issue  = code_req && !host_busy && !(fetch_busy && fetch_pair == host_memory[1]);

  // Cycle 3 reads the pair, cycle 4 word 0 from the even memory
  assign fetch_even_word = fetch_valid ? fetch_even_addr : {fetch_odd_addr[8:6], 6'd0};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      fetch_hit[m] = (m[0] ? fetch_valid : fetch_busy) && (fetch_pair == m[1]);
      host_hit[m]  = host_issue && (host_memory == 2'(m));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy         <= 1'b0;
      host_read_pending <= 1'b0;
      host_memory_q     <= 2'd0;
      code_ack          <= 1'b0;
    end else begin
      host_read_pending <= host_issue && !code_write;
      code_ack          <= (host_issue && code_write) || host_read_pending;
      if (host_issue) begin
        host_busy     <= 1'b1;
        host_memory_q <= host_memory;
      end else if (code_ack) begin
        host_busy <= 1'b0;
      end
    end
  end

  assign code_rdata = memory_data[host_memory_q];

  assign code0_enable = fetch_hit[0] || host_hit[0];
  assign code1_enable = fetch_hit[1] || host_hit[1];
  assign code2_enable = fetch_hit[2] || host_hit[2];
  assign code3_enable = fetch_hit[3] || host_hit[3];
  assign code0_write  = host_hit[0] && code_write;
  assign code1_write  = host_hit[1] && code_write;
  assign code2_write  = host_hit[2] && code_write;
  assign code3_write  = host_hit[3] && code_write;
  assign code0_addr   = fetch_hit[0] ? fetch_even_word : host_word;
  assign code1_addr   = fetch_hit[1] ? fetch_odd_addr  : host_word;
  assign code2_addr   = fetch_hit[2] ? fetch_even_word : host_word;
  assign code3_addr   = fetch_hit[3] ? fetch_odd_addr  : host_word;
  assign code0_wdata  = code_wdata;
  assign code1_wdata  = code_wdata;
  assign code2_wdata  = code_wdata;
  assign code3_wdata  = code_wdata;
  assign code0_wmask  = '1;
  assign code1_wmask  = '1;
  assign code2_wmask  = '1;
  assign code3_wmask  = '1;

  // --------------------------------------------------------------------------
  // Cycle 5: chip sequence of the visit, bit i is chip start + i modulo L
  // --------------------------------------------------------------------------

  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [31:0] second_rotated;
  logic [63:0] pair_words;
  logic [63:0] sequence_next;
  logic [63:0] chip_sequence;
  logic [31:0] zero_shifted;
  logic [31:0] wrap_upper;
  logic [63:0] sequence_view;
  logic        upper_clock;

  assign first_word     = first_odd ? memory_data[{pair, 1'b1}] : memory_data[{pair, 1'b0}];
  assign second_word    = first_odd ? memory_data[{pair, 1'b0}] : memory_data[{pair, 1'b1}];
  assign second_rotated = (second_word << chips_left[4:0]) | (second_word >> (6'd32 - {1'b0, chips_left[4:0]}));
  assign pair_words     = {second_word, first_word};

  // Past the code end the chips restart in the second word when that word
  // is word 0 (spec 3.4); otherwise cycle 6 puts word 0 in their place
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      sequence_next[i] = (7'(i) < chips_left) ? pair_words[i] : second_rotated[i % 32];
    end
  end

  always_ff @(posedge load_clock[5] or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      chip_sequence[31:0] <= 32'd0;
    end else begin
      chip_sequence[31:0] <= sequence_next[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 6: word 0 after the wrap when the code ends in the second word
  // --------------------------------------------------------------------------

  // Chip 32 + j is chip j - chips_left[4:0] of word 0 from chips_left on
  assign zero_shifted = memory_data[{pair, 1'b0}] << chips_left[4:0];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      wrap_upper[j] = (late_wrap && (5'(j) >= chips_left[4:0])) ? zero_shifted[j] : chip_sequence[32 + j];
    end
  end

  // Lane-cycle 0 reads word 0 as it arrives, the later ones from the register
  assign sequence_view = (slot_phase == 3'd6) ? {wrap_upper, chip_sequence[31:0]} : chip_sequence;

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      ((slot_phase == 3'd5) || (slot_phase == 3'd6)),
    .test_enable (test_enable),
    .gclk        (upper_clock)
  );

  always_ff @(posedge upper_clock or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      chip_sequence[63:32] <= 32'd0;
    end else begin
      chip_sequence[63:32] <= (slot_phase == 3'd5) ? sequence_next[63:32] : wrap_upper;
    end
  end

  // --------------------------------------------------------------------------
  // Lane-cycle m, cycle 5 + m: lane fractions, sequence index, epoch lanes
  // --------------------------------------------------------------------------

  logic [15:0]        fraction;
  logic [5:0]         sequence_index;
  logic signed [29:0] epoch_remaining;
  logic [19:0]        fraction_step;
  logic [6:0]         lane_top [LANES];
  logic [5:0]         tap_index;
  logic [LANES-1:0]   epoch_early;
  logic               epoch_passed;
  logic               epoch_near;

  // Every lane offset is below 2^19, so only a small remainder needs a compare
  assign epoch_passed = epoch_remaining[29] || (epoch_remaining == 30'sd0);
  assign epoch_near   = (epoch_remaining[29:19] == 11'd0);

  assign fraction_step = {4'd0, fraction} + {1'd0, cycle_step};

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      fraction        <= 16'd0;
      sequence_index  <= 6'd0;
      epoch_remaining <= 30'sd0;
      tap_index       <= 6'd0;
    end else begin
      tap_index <= sequence_index;
      if (slot_phase == 3'd4) begin
        fraction        <= fraction_start;
        sequence_index  <= {1'b0, chip_start[4:0]};
        epoch_remaining <= $signed({1'b0, epoch_distance});
      end else begin
        fraction        <= fraction_step[15:0];
        sequence_index  <= sequence_index + {2'd0, fraction_step[19:16]};
        epoch_remaining <= epoch_remaining - $signed({11'd0, cycle_step});
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk or negedge pipe_rst_n) begin
      if (!pipe_rst_n) begin
        lane_top[l]    <= 7'd0;
        epoch_early[l] <= 1'b0;
      end else begin
        lane_top[l]    <= 7'(({4'd0, fraction} + {1'd0, lane_rate[l]}) >> 13);
        epoch_early[l] <= epoch_passed || (epoch_near && (epoch_remaining[18:0] <= lane_rate[l]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 6 + m: window of 8 chips and the tap offsets inside it
  // --------------------------------------------------------------------------

  logic [5:0] spacing_multiple [5];
  logic [7:0] chip_window;
  logic [2:0] tap_offset [LANES][5];
  logic [71:0] sequence_padded;

  always_ff @(posedge load_clock[5] or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      for (int j = 0; j < 5; j++) begin
        spacing_multiple[j] <= 6'd0;
      end
    end else begin
      for (int j = 0; j < 5; j++) begin
        spacing_multiple[j] <= 6'(j) * ({3'd0, spacing} + 6'd1);
      end
    end
  end

  assign sequence_padded = {8'd0, sequence_view};

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      chip_window <= 8'd0;
      epoch_after <= '0;
    end else begin
      chip_window <= sequence_padded[{1'b0, tap_index} +: 8];
      epoch_after <= epoch_early;
    end
  end

  // Tap t sits (4 - t) spacings after VL
  for (genvar l = 0; l < LANES; l++) begin : g_offset
    for (genvar j = 0; j < 5; j++) begin : g_tap
      always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
          tap_offset[l][j] <= 3'd0;
        end else begin
          tap_offset[l][j] <= 3'(({1'b0, lane_top[l]} + {2'd0, spacing_multiple[j]}) >> 3);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 7 + m: chip select per lane and tap
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_select
    for (genvar t = 0; t < 5; t++) begin : g_tap
      always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
          code_bits[5*l+t] <= 1'b0;
        end else begin
          code_bits[5*l+t] <= chip_window[tap_offset[l][4-t]];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Subcarrier lane phases, cycle 6 + m
  // --------------------------------------------------------------------------

  logic [23:0] subcarrier_lane_rate [LANES];
  logic [23:0] subcarrier_base;
  logic [1:0]  subcarrier_quadrant [LANES];

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      subcarrier_base <= 24'd0;
    end else if (slot_phase == 3'd5) begin
      subcarrier_base <= subcarrier_start;
    end else begin
      subcarrier_base <= subcarrier_base + sub_multiple(subcarrier_rate_hold, LANES);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_subcarrier
    logic [23:0] rate_value;

    always_ff @(posedge load_clock[5] or negedge pipe_rst_n) begin
      if (!pipe_rst_n) begin
        rate_value <= 24'd0;
      end else begin
        rate_value <= sub_multiple(subcarrier_rate_hold, l);
      end
    end

    assign subcarrier_lane_rate[l] = rate_value;

    always_ff @(posedge clk or negedge pipe_rst_n) begin
      if (!pipe_rst_n) begin
        subcarrier_quadrant[l] <= 2'd0;
      end else begin
        subcarrier_quadrant[l] <= 2'((subcarrier_base + subcarrier_lane_rate[l]) >> 22);
      end
    end

    assign subcarrier_cos_neg[l] = subcarrier_quadrant[l][1] ^ subcarrier_quadrant[l][0];
    assign subcarrier_sin_neg[l] = subcarrier_quadrant[l][1];
  end

endmodule
