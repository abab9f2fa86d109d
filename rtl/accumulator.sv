// ============================================================================
// accumulator.sv  Integrate-and-dump accumulators, epoch split, write-back
// ============================================================================

module accumulator #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // Visit timing and state words W2 to W7
  input  logic [2:0]          slot_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]         read_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                read_valid,
  input  logic [5:0]          read_channel,

  // Epoch of the visit (cycles 5 to 12) and post-epoch lanes (cycle 7 + m)
  input  logic                epoch,
  input  logic [LANES-1:0]    epoch_after,

  // Tree sums of lane-cycle m in cycle 10 + m
  input  logic [199:0]        tree_sum,

  // Lanes kept in lane-cycle m, cycle 7 + m
  output logic [LANES-1:0]    lane_mask,

  // Credit of a visit that does not dump, cycle 6
  output logic                credit_return,

  // W2 write-back (cycles 6 to 13) and W3-W7 (cycles 18 to 22)
  output logic [7:0]          epoch_count_new,
  output logic [95:0]         accumulator_wdata,

  // Dump words 2g and 2g+1 of group g in cycle 19 + g
  output logic                dump_valid,
  output logic [2:0]          dump_group,
  output logic [5:0]          dump_channel,
  output logic [31:0]         dump_word_low,
  output logic [31:0]         dump_word_high
);

  localparam int POST_BITS = $clog2(7 * 36 * LANES + 1) + 1;

  function automatic logic [15:0] dump_value(input logic [23:0] value, input logic [3:0] shift);
    logic signed [23:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 24'sd32767) begin
      dump_value = 16'h7FFF;
    end else if (shifted < -24'sd32768) begin
      dump_value = 16'h8000;
    end else begin
      dump_value = shifted[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycles 4 and 5: dump decision from W2 and the epoch
  // --------------------------------------------------------------------------

  logic       decide_valid;
  logic       period_end;
  logic [7:0] epoch_count;
  logic [3:0] decide_shift;
  logic [5:0] decide_channel;
  logic       dump;
  logic       dump_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid    <= 1'b0;
      period_end      <= 1'b0;
      epoch_count     <= 8'd0;
      decide_shift    <= 4'd0;
      decide_channel  <= 6'd0;
      dump            <= 1'b0;
      epoch_count_new <= 8'd0;
      credit_return   <= 1'b0;
      dump_mask       <= 1'b0;
    end else begin
      credit_return <= 1'b0;
      if (slot_phase == 3'd4) begin
        decide_valid   <= read_valid;
        period_end     <= (read_word[7:0] != 8'd0) && (read_word[23:16] + 8'd1 == read_word[7:0]);
        epoch_count    <= read_word[23:16];
        decide_shift   <= read_word[11:8];
        decide_channel <= read_channel;
      end
      if (slot_phase == 3'd5) begin
        dump          <= decide_valid && epoch && period_end;
        credit_return <= decide_valid && !(epoch && period_end);
        if (epoch) begin
          epoch_count_new <= period_end ? 8'd0 : epoch_count + 8'd1;
        end else begin
          epoch_count_new <= epoch_count;
        end
      end
      if (slot_phase == 3'd6) begin
        dump_mask <= dump;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane mask and post-epoch lane-cycles
  // --------------------------------------------------------------------------

  // In the lane-cycle of a dumping epoch the lanes from the epoch on are
  // dropped. A lane-cycle that starts at or after the epoch goes whole into
  // the new integration.
  logic split_cycle;
  logic [2:0] post_cycle;

  assign split_cycle = dump_mask && !epoch_after[0];
  assign lane_mask   = ~({LANES{split_cycle}} & epoch_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_cycle <= 3'b000;
    end else begin
      post_cycle <= {post_cycle[1:0], dump_mask && epoch_after[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Stage records
  // --------------------------------------------------------------------------

  logic       accumulate_dump;
  logic       accumulate_valid;
  logic [3:0] accumulate_shift;
  logic [5:0] accumulate_channel;
  logic       writeback_dump;
  logic       writeback_valid;
  logic [3:0] writeback_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_dump    <= 1'b0;
      accumulate_valid   <= 1'b0;
      accumulate_shift   <= 4'd0;
      accumulate_channel <= 6'd0;
      writeback_dump     <= 1'b0;
      writeback_valid    <= 1'b0;
      writeback_shift    <= 4'd0;
      dump_channel       <= 6'd0;
    end else if (slot_phase == 3'd1) begin
      accumulate_dump    <= dump;
      accumulate_valid   <= decide_valid;
      accumulate_shift   <= decide_shift;
      accumulate_channel <= decide_channel;
      writeback_dump     <= accumulate_dump;
      writeback_valid    <= accumulate_valid;
      writeback_shift    <= accumulate_shift;
      dump_channel       <= accumulate_channel;
    end
  end

  // --------------------------------------------------------------------------
  // Phase decodes, registered one cycle ahead
  // --------------------------------------------------------------------------

  // These selects drive several hundred bits each, so they come from local
  // flops rather than from a decode of the shared phase counter.
  logic       first_cycle;
  logic       acc_enable;
  logic [4:0] hold_read;
  logic [4:0] writeback_select;
  logic [4:1] dump_select;
  logic [2:0] dump_group_q;
  logic       dump_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_cycle      <= 1'b0;
      acc_enable       <= 1'b1;
      hold_read        <= 5'd0;
      writeback_select <= 5'd0;
      dump_select      <= 4'd0;
      dump_group_q     <= 3'd0;
      dump_valid_q     <= 1'b0;
    end else begin
      first_cycle  <= (slot_phase == 3'd1);
      acc_enable   <= (slot_phase == 3'd1) || !post_cycle[1];
      dump_group_q <= slot_phase - 3'd2;
      dump_valid_q <= writeback_valid && writeback_dump && (slot_phase >= 3'd2) && (slot_phase <= 3'd6);
      for (int g = 0; g < 5; g++) begin
        hold_read[g]        <= (slot_phase == 3'((4 + g) % 8));
        writeback_select[g] <= (slot_phase == 3'(g + 1));
      end
      for (int g = 1; g < 5; g++) begin
        dump_select[g] <= (slot_phase == 3'(g + 2));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators, lane-cycle m in cycle 10 + m
  // --------------------------------------------------------------------------

  // hold takes the old value (cycle 5 + g for group g) and gives it to
  // lane-cycle 0 in cycle 10. In the same edge it takes the final value of the
  // visit before, which it keeps for the write-back and the dump.
  logic [23:0]          acc       [20];
  logic [POST_BITS-1:0] post_acc  [20];
  logic [19:0][23:0]          hold;
  logic [19:0][POST_BITS-1:0] post_hold;
  logic [4:0]           hold_clock;
  logic                 post_hold_clock;

  for (genvar g = 0; g < 5; g++) begin : g_hold_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((slot_phase == 3'((5 + g) % 8)) || (slot_phase == 3'd2)),
      .test_enable (test_enable),
      .gclk        (hold_clock[g])
    );
  end

  clock_gate u_post_hold_gate (
    .clk         (clk),
    .enable      (slot_phase == 3'd2),
    .test_enable (test_enable),
    .gclk        (post_hold_clock)
  );

  for (genvar k = 0; k < 20; k++) begin : g_acc
    localparam int GROUP = k / 4;
    localparam int SLICE = k % 4;

    logic [23:0]          tree_value;
    logic [23:0]          addend;
    logic [23:0]          hold_value;
    logic [POST_BITS-1:0] post_hold_value;

    assign tree_value = 24'(signed'(tree_sum[10*k +: 10]));
    assign addend     = first_cycle ? hold[k] : acc[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc[k]      <= 24'd0;
        post_acc[k] <= '0;
      end else begin
        if (first_cycle) begin
          post_acc[k] <= '0;
        end else if (post_cycle[2]) begin
          post_acc[k] <= post_acc[k] + POST_BITS'(signed'(tree_sum[10*k +: 10]));
        end
        if (acc_enable) begin
          acc[k] <= addend + tree_value;
        end
      end
    end

    always_ff @(posedge hold_clock[GROUP] or negedge rst_n) begin
      if (!rst_n) begin
        hold_value <= 24'd0;
      end else if (hold_read[GROUP]) begin
        hold_value <= read_word[24*SLICE +: 24];
      end else begin
        hold_value <= acc[k];
      end
    end

    always_ff @(posedge post_hold_clock or negedge rst_n) begin
      if (!rst_n) begin
        post_hold_value <= '0;
      end else begin
        post_hold_value <= post_acc[k];
      end
    end

    assign hold[k]      = hold_value;
    assign post_hold[k] = post_hold_value;
  end

  // --------------------------------------------------------------------------
  // Write-back data, group g in cycle 18 + g
  // --------------------------------------------------------------------------

  always_comb begin
    accumulator_wdata = '0;
    for (int a = 0; a < 4; a++) begin
      for (int g = 0; g < 5; g++) begin
        if (writeback_select[g]) begin
          if (g == 0) begin
            accumulator_wdata[24*a +: 24] = writeback_dump ? 24'(signed'(post_acc[a])) : acc[a];
          end else begin
            accumulator_wdata[24*a +: 24] = writeback_dump ? 24'(signed'(post_hold[4*g+a])) : hold[4*g+a];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dump words, group g in cycle 19 + g
  // --------------------------------------------------------------------------

  logic [23:0] dump_source [4];

  assign dump_group = dump_group_q;
  assign dump_valid = dump_valid_q;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      dump_source[a] = hold[a];
      for (int g = 1; g < 5; g++) begin
        if (dump_select[g]) begin
          dump_source[a] = hold[4*g+a];
        end
      end
    end
  end

  assign dump_word_low  = {dump_value(dump_source[1], writeback_shift), dump_value(dump_source[0], writeback_shift)};
  assign dump_word_high = {dump_value(dump_source[3], writeback_shift), dump_value(dump_source[2], writeback_shift)};

endmodule
