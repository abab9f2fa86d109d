// ============================================================================
// state_access.sv  State memory ports, host slot and snapshot queue
// ============================================================================

module state_access #(
  parameter int CHANNELS   = 48,
  parameter int SNAP_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pipe_rst_n,
  input  logic                test_enable,

  // Visit slots
  input  logic [2:0]          slot_phase,
  input  logic                next_valid,
  input  logic [5:0]          next_channel,
  input  logic [15:0]         next_window,

  // Pipeline read, word w of a visit in cycle w + 2
  output logic [95:0]         read_word,
  output logic                read_valid,
  output logic [2:0]          read_index,
  output logic [5:0]          read_channel,

  // Write-back data
  input  logic [31:0]         carrier_phase_new,
  input  logic [27:0]         code_phase_new,
  input  logic [23:0]         subcarrier_phase_new,
  input  logic [7:0]          epoch_count_new,
  input  logic [95:0]         accumulator_wdata,

  // Snapshots
  input  logic [CHANNELS-1:0] channel_enable,
  input  logic                snap_request,
  output logic                snap_busy,
  output logic [7:0]          snap_count,

  // Host requests
  input  logic                state_req,
  input  logic                state_write,
  input  logic [8:0]          state_addr,
  input  logic [95:0]         state_wdata,
  input  logic [95:0]         state_wmask,
  output logic                state_ack,
  output logic [95:0]         state_rdata,

  // u_state0, bits 31:0
  output logic                state0_a_enable,
  output logic                state0_a_write,
  output logic [8:0]          state0_a_addr,
  output logic [31:0]         state0_a_wdata,
  output logic [31:0]         state0_a_wmask,
  input  logic [31:0]         state0_a_rdata,
  output logic                state0_b_enable,
  output logic [8:0]          state0_b_addr,
  input  logic [31:0]         state0_b_rdata,

  // u_state1, bits 63:32
  output logic                state1_a_enable,
  output logic                state1_a_write,
  output logic [8:0]          state1_a_addr,
  output logic [31:0]         state1_a_wdata,
  output logic [31:0]         state1_a_wmask,
  input  logic [31:0]         state1_a_rdata,
  output logic                state1_b_enable,
  output logic [8:0]          state1_b_addr,
  input  logic [31:0]         state1_b_rdata,

  // u_state2, bits 95:64
  output logic                state2_a_enable,
  output logic                state2_a_write,
  output logic [8:0]          state2_a_addr,
  output logic [31:0]         state2_a_wdata,
  output logic [31:0]         state2_a_wmask,
  input  logic [31:0]         state2_a_rdata,
  output logic                state2_b_enable,
  output logic [8:0]          state2_b_addr,
  input  logic [31:0]         state2_b_rdata
);

  localparam logic [8:0] SNAP_BASE = 9'd384;

  // --------------------------------------------------------------------------
  // Slot records: slot 0 reads, slot 1 writes W0 and W2, slot 2 writes W3-W7
  // --------------------------------------------------------------------------

  logic [2:0]  slot_valid;
  logic [5:0]  slot_channel [3];
  logic [15:0] slot_window;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      slot_valid      <= 3'b000;
      slot_channel[0] <= 6'd0;
      slot_channel[1] <= 6'd0;
      slot_channel[2] <= 6'd0;
      slot_window     <= 16'd0;
    end else if (slot_phase == 3'd7) begin
      slot_valid      <= {slot_valid[1:0], next_valid};
      slot_channel[0] <= next_channel;
      slot_channel[1] <= slot_channel[0];
      slot_channel[2] <= slot_channel[1];
      slot_window     <= next_window;
    end
  end

  // --------------------------------------------------------------------------
  // Port B reads and the read register
  // --------------------------------------------------------------------------

  logic [8:0]  b_addr;
  logic        delay_valid;
  logic [2:0]  delay_index;
  logic [5:0]  delay_channel;
  logic [15:0] delay_window;
  logic [15:0] read_window;

  assign b_addr = {slot_channel[0], slot_phase};

  assign state0_b_enable = slot_valid[0];
  assign state1_b_enable = slot_valid[0];
  assign state2_b_enable = slot_valid[0];
  assign state0_b_addr   = b_addr;
  assign state1_b_addr   = b_addr;
  assign state2_b_addr   = b_addr;

  // Read data goes straight into this register, beside the macros
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= {state2_b_rdata, state1_b_rdata, state0_b_rdata};
    end
  end

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      delay_valid   <= 1'b0;
      delay_index   <= 3'd0;
      delay_channel <= 6'd0;
      delay_window  <= 16'd0;
      read_valid    <= 1'b0;
      read_index    <= 3'd0;
      read_channel  <= 6'd0;
      read_window   <= 16'd0;
    end else begin
      delay_valid   <= slot_valid[0];
      delay_index   <= slot_phase;
      delay_channel <= slot_channel[0];
      delay_window  <= slot_window;
      read_valid    <= delay_valid;
      read_index    <= delay_index;
      read_channel  <= delay_channel;
      read_window   <= delay_window;
    end
  end

  // --------------------------------------------------------------------------
  // Port A write-back: W0 in cycle 8, W2 in cycle 9, W3-W7 in cycles 18-22
  // --------------------------------------------------------------------------

  logic        writeback_w0;
  logic        writeback_w2;
  logic        writeback;
  logic [8:0]  writeback_addr;
  logic [95:0] writeback_data;
  logic [95:0] writeback_mask;

  // Decoded one cycle ahead, from the slot records as they will stand
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      writeback_w0  <= 1'b0;
      writeback_w2  <= 1'b0;
      writeback     <= 1'b0;
    end else begin
      writeback_w0  <= (slot_phase == 3'd7) && slot_valid[0];
      writeback_w2  <= (slot_phase == 3'd0) && slot_valid[1];
      writeback     <= ((slot_phase == 3'd7) && slot_valid[0]) ||
                       ((slot_phase == 3'd0) && slot_valid[1]) ||
                       ((slot_phase >= 3'd1) && (slot_phase <= 3'd5) && slot_valid[2]);
    end
  end

  always_comb begin
    writeback_addr = {slot_channel[2], slot_phase + 3'd1};
    writeback_data = accumulator_wdata;
    writeback_mask = '1;
    if (writeback_w0) begin
      writeback_addr = {slot_channel[1], 3'd0};
      writeback_data = {12'd0, subcarrier_phase_new, code_phase_new, carrier_phase_new};
      writeback_mask = {12'd0, {84{1'b1}}};
    end else if (writeback_w2) begin
      writeback_addr = {slot_channel[1], 3'd2};
      writeback_data = {72'd0, epoch_count_new, 16'd0};
      writeback_mask = {72'd0, 8'hFF, 16'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Host requests in free port A cycles
  // --------------------------------------------------------------------------

  logic        host_busy;
  logic        host_read_pending;
  logic        host_channel_busy;
  logic        host_snapshot_addr;
  logic        host_issue;
  logic        host_memory;
  logic [95:0] a_rdata;

  assign host_snapshot_addr = (state_addr >= SNAP_BASE);
  assign host_channel_busy  = !host_snapshot_addr &&
                              ((slot_valid[0] && slot_channel[0] == state_addr[8:3]) ||
                               (slot_valid[1] && slot_channel[1] == state_addr[8:3]) ||
                               (slot_valid[2] && slot_channel[2] == state_addr[8:3]));

  // A write waits while its channel has a visit between its first read and
  // its last write-back, because the write-back would overwrite a disabled
  // channel's new phases and a write may not meet a read of its address.
  assign host_issue  = state_req && !host_busy && !writeback &&
                       !(state_write && host_channel_busy);
  assign host_memory = host_issue && !(state_write && host_snapshot_addr);

  assign a_rdata = {state2_a_rdata, state1_a_rdata, state0_a_rdata};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy         <= 1'b0;
      host_read_pending <= 1'b0;
      state_ack         <= 1'b0;
      state_rdata       <= '0;
    end else begin
      state_rdata       <= a_rdata;
      host_read_pending <= host_issue && !state_write;
      state_ack         <= (host_issue && state_write) || host_read_pending;
      if (host_issue) begin
        host_busy <= 1'b1;
      end else if (state_ack) begin
        host_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot capture
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0] snap_mask;
  logic [CHANNELS-1:0] snap_clear;
  logic                snap_hit;
  logic                snap_take;
  logic                snap_push;
  logic [31:0]         snap_carrier;
  logic [27:0]         snap_code;
  logic [5:0]          snap_channel;
  logic [15:0]         snap_window;
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic [2:0]          queue_count;
  logic                queue_pop;
  logic                snap_done;

  assign snap_take = read_valid && (read_index == 3'd0) && snap_busy && snap_mask[read_channel];
  assign snap_push = read_valid && (read_index == 3'd2) && snap_hit;

  always_comb begin
    snap_clear = '0;
    if (snap_take) begin
      snap_clear[read_channel] = 1'b1;
    end
  end

  assign snap_done = snap_busy && (snap_mask == '0) && !snap_hit && (queue_count == 3'd0);

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      snap_busy    <= 1'b0;
      snap_mask    <= '0;
      snap_count   <= 8'd0;
      snap_hit     <= 1'b0;
      snap_carrier <= 32'd0;
      snap_code    <= 28'd0;
      snap_channel <= 6'd0;
      snap_window  <= 16'd0;
    end else begin
      snap_mask <= snap_mask & channel_enable & ~snap_clear;
      if (snap_request && !snap_busy) begin
        snap_busy <= 1'b1;
        snap_mask <= channel_enable;
      end else if (snap_done) begin
        snap_busy  <= 1'b0;
        snap_count <= snap_count + 8'd1;
      end
      if (snap_take) begin
        snap_hit     <= 1'b1;
        snap_carrier <= read_word[31:0];
        snap_code    <= read_word[59:32];
        snap_channel <= read_channel;
        snap_window  <= read_window;
      end else if (snap_push) begin
        snap_hit <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot queue
  // --------------------------------------------------------------------------

  logic [SNAP_DEPTH-1:0][89:0] queue_entry;
  logic [89:0]                 queue_head;
  logic        snap_issue;

  for (genvar e = 0; e < SNAP_DEPTH; e++) begin : g_queue
    logic        entry_clock;
    logic [89:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (snap_push && queue_write == 2'(e)),
      .test_enable (test_enable),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge pipe_rst_n) begin
      if (!pipe_rst_n) begin
        entry <= '0;
      end else begin
        entry <= {snap_channel, snap_window, read_word[23:16], snap_code, snap_carrier};
      end
    end

    assign queue_entry[e] = entry;
  end

  assign queue_head = queue_entry[queue_read];

  // Host accesses take a free cycle first. They come at most once per 32 SCLK
  // (150 cycles), while every visit slot leaves a free cycle and pushes at
  // most one entry, so a run of 48 snapshot visits sees at most 3 host
  // accesses and the queue never holds more than 4 entries.
  assign snap_issue = !writeback && !host_memory && (queue_count != 3'd0);
  assign queue_pop  = snap_issue;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (snap_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(snap_push) - 3'(queue_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Port A multiplexer
  // --------------------------------------------------------------------------

  logic        a_enable;
  logic        a_write;
  logic [8:0]  a_addr;
  logic [95:0] a_wdata;
  logic [95:0] a_wmask;

  always_comb begin
    a_enable = writeback || host_memory || snap_issue;
    a_write  = writeback || snap_issue || (host_memory && state_write);
    a_addr   = writeback_addr;
    a_wdata  = writeback_data;
    a_wmask  = writeback_mask;
    if (!writeback && host_memory) begin
      a_addr  = state_addr;
      a_wdata = state_wdata;
      a_wmask = state_wmask;
    end else if (!writeback) begin
      a_addr  = SNAP_BASE | {3'd0, queue_head[89:84]};
      a_wdata = {4'd0, snap_count + 8'd1, queue_head[83:0]};
      a_wmask = '1;
    end
  end

  assign state0_a_enable = a_enable;
  assign state1_a_enable = a_enable;
  assign state2_a_enable = a_enable;
  assign state0_a_write  = a_write;
  assign state1_a_write  = a_write;
  assign state2_a_write  = a_write;
  assign state0_a_addr   = a_addr;
  assign state1_a_addr   = a_addr;
  assign state2_a_addr   = a_addr;
  assign state0_a_wdata  = a_wdata[31:0];
  assign state1_a_wdata  = a_wdata[63:32];
  assign state2_a_wdata  = a_wdata[95:64];
  assign state0_a_wmask  = a_wmask[31:0];
  assign state1_a_wmask  = a_wmask[63:32];
  assign state2_a_wmask  = a_wmask[95:64];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic check_enable;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      check_enable <= 1'b0;
    end else begin
      check_enable <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      port_conflict: assert (!(a_enable && a_write && slot_valid[0] && a_addr == b_addr));
      queue_bound:   assert (!(snap_push && !queue_pop && queue_count == 3'(SNAP_DEPTH)));
      write_waits:   assert (!(host_memory && state_write && host_channel_busy));
    end
  end

endmodule
