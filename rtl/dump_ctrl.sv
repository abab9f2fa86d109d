// ============================================================================
// dump_ctrl.sv  Dump record queue, dump memory and host record reads
// ============================================================================

module dump_ctrl #(
  parameter int CHANNELS = 48,
  parameter int DEPTH    = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pipe_rst_n,
  input  logic                test_enable,

  // Records from the accumulators, words 2g and 2g+1 of group g
  input  logic                dump_valid,
  input  logic [2:0]          dump_group,
  input  logic [5:0]          dump_channel,
  input  logic [31:0]         dump_word_low,
  input  logic [31:0]         dump_word_high,

  // Credit of a record written to memory
  output logic                credit_return,

  // Status
  output logic [CHANNELS-1:0] dump_pending,
  output logic [CHANNELS-1:0] dump_overrun,
  input  logic [CHANNELS-1:0] dump_overrun_clear,

  // Host requests
  input  logic                dump_req,
  input  logic [8:0]          dump_addr,
  output logic                dump_ack,
  output logic [31:0]         dump_rdata,

  // u_dump
  output logic                dump_enable,
  output logic                dump_write,
  output logic [8:0]          dump_mem_addr,
  output logic [31:0]         dump_wdata,
  output logic [31:0]         dump_wmask,
  input  logic [31:0]         dump_mem_rdata
);

  localparam int POINTER = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][319:0] queue_words;
  logic [5:0]              queue_channel [DEPTH];
  logic [DEPTH-1:0]        queue_valid;
  logic [POINTER-1:0]      fill_entry;
  logic [POINTER-1:0]      head_entry;
  logic                    record_done;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    for (genvar g = 0; g < 5; g++) begin : g_group
      logic        group_clock;
      logic [63:0] group_words;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (dump_valid && dump_group == 3'(g) && fill_entry == POINTER'(e)),
        .test_enable (test_enable),
        .gclk        (group_clock)
      );

      always_ff @(posedge group_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
          group_words <= 64'd0;
        end else begin
          group_words <= {dump_word_high, dump_word_low};
        end
      end

      assign queue_words[e][64*g +: 64] = group_words;
    end
  end

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      fill_entry  <= '0;
      queue_valid <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        queue_channel[e] <= 6'd0;
      end
    end else begin
      if (dump_valid && dump_group == 3'd4) begin
        queue_valid[fill_entry]   <= 1'b1;
        queue_channel[fill_entry] <= dump_channel;
        fill_entry                <= fill_entry + POINTER'(1);
      end
      if (record_done) begin
        queue_valid[head_entry] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record writes, ten consecutive words
  // --------------------------------------------------------------------------

  logic       writing;
  logic [3:0] write_word;
  logic [8:0] write_address;
  logic       write_start;
  logic       host_wants_memory;
  logic       host_memory_busy;
  logic [5:0] head_channel;
  logic [8:0] head_base;
  logic [319:0] head_record;
  logic [31:0] head_word;

  assign head_channel = queue_channel[head_entry];
  assign head_base    = {head_channel, 3'd0} + {2'd0, head_channel, 1'b0};
  assign head_record  = queue_words[head_entry];
  assign head_word    = head_record[32*write_word +: 32];

  // The credit goes back when a record starts its ten writes. A visit named
  // with it delivers its first words at least 26 cycles later, after the
  // entry has drained, so one credit never covers two filled entries.

  // The host goes first between records
  assign write_start = !writing && queue_valid[head_entry] && !host_wants_memory && !host_memory_busy;
  assign record_done = writing && (write_word == 4'd9);

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      writing       <= 1'b0;
      write_word    <= 4'd0;
      write_address <= 9'd0;
      head_entry    <= '0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= write_start;
      if (write_start) begin
        writing       <= 1'b1;
        write_word    <= 4'd0;
        write_address <= head_base;
      end else if (record_done) begin
        writing    <= 1'b0;
        head_entry <= head_entry + POINTER'(1);
      end else if (writing) begin
        write_word    <= write_word + 4'd1;
        write_address <= write_address + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Host reads
  // --------------------------------------------------------------------------

  logic [5:0]  split_channel;
  logic [3:0]  split_word;
  logic        request_first;
  logic        request_second;
  logic        host_request;
  logic [8:0]  host_address;
  logic [5:0]  host_channel;
  logic [3:0]  host_word;
  logic        host_word_first;
  logic        host_word_last;
  logic        host_busy;
  logic        copying;
  logic [3:0]  copy_word;
  logic [8:0]  copy_base;
  logic        copy_start;
  logic        single_start;
  logic        buffer_hit;
  logic        buffer_filling;
  logic        serve_buffer;
  logic        read_issue;
  logic        read_pending;
  logic        read_arrived;
  logic [3:0]  pending_word;
  logic        pending_copy;
  logic [3:0]  arrived_word;
  logic        arrived_copy;
  logic [31:0] memory_data;
  logic [5:0]  buffer_channel;
  logic        buffer_valid;
  logic        buffer_current;
  logic [3:0]  buffer_count;
  logic        buffer_last;
  logic [9:0][31:0] buffer;

  // 10 c + i split by a multiply with 205 / 2048, exact below 1029
  assign split_channel = 6'((17'(host_address) * 17'd205) >> 11);
  assign split_word    = 4'(host_address - 9'(split_channel) * 9'd10);

  // The address is registered here and split in the next cycle, so a request
  // is taken from its third cycle on, when the split belongs to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_first   <= 1'b0;
      request_second  <= 1'b0;
      host_address    <= 9'd0;
      host_channel    <= 6'd0;
      host_word       <= 4'd0;
      host_word_first <= 1'b0;
      host_word_last  <= 1'b0;
    end else begin
      request_first   <= dump_req;
      request_second  <= dump_req && request_first;
      host_address    <= dump_addr;
      host_channel    <= split_channel;
      host_word       <= split_word;
      host_word_first <= (split_word == 4'd0);
      host_word_last  <= (split_word == 4'd9);
    end
  end

  assign host_request = dump_req && request_second;

  assign buffer_filling = buffer_valid && (buffer_channel == host_channel) && copying;
  assign buffer_hit     = buffer_valid && (buffer_channel == host_channel) && (buffer_count > host_word);
  assign serve_buffer   = host_request && !host_busy && !dump_ack && !host_word_first && buffer_hit;

  // A burst prefetches one word ahead, so word 0 of the next record is copied
  // before the host asks for it. The record counts as read at its word 9, and
  // only while no newer record of that channel has been written since the copy.
  assign buffer_last    = serve_buffer && host_word_last && buffer_current;

  assign host_wants_memory = host_request && !host_busy && !dump_ack && !serve_buffer && !buffer_filling;
  assign host_memory_busy  = copying || read_pending || read_arrived;
  assign copy_start        = host_wants_memory && !writing && !host_memory_busy && host_word_first;
  assign single_start      = host_wants_memory && !writing && !host_memory_busy && !host_word_first;
  assign read_issue        = copying || single_start;

  // Read data goes straight into this register, beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_data <= 32'd0;
    end else begin
      memory_data <= dump_mem_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy      <= 1'b0;
      copying        <= 1'b0;
      copy_word      <= 4'd0;
      copy_base      <= 9'd0;
      read_pending   <= 1'b0;
      read_arrived   <= 1'b0;
      pending_word   <= 4'd0;
      pending_copy   <= 1'b0;
      arrived_word   <= 4'd0;
      arrived_copy   <= 1'b0;
      buffer_channel <= 6'd0;
      buffer_valid   <= 1'b0;
      buffer_count   <= 4'd0;
      dump_ack       <= 1'b0;
      dump_rdata     <= 32'd0;
    end else begin
      dump_ack <= 1'b0;

      // Copy of a whole record into the read buffer
      if (copy_start) begin
        copying        <= 1'b1;
        copy_word      <= 4'd0;
        copy_base      <= host_address;
        buffer_channel <= host_channel;
        buffer_valid   <= 1'b1;
        buffer_count   <= 4'd0;
      end else if (copying) begin
        copy_word <= copy_word + 4'd1;
        if (copy_word == 4'd9) begin
          copying <= 1'b0;
        end
      end
      if (copy_start || single_start || serve_buffer) begin
        host_busy <= 1'b1;
      end else if (dump_ack) begin
        host_busy <= 1'b0;
      end

      // Memory read data lands two cycles after the read
      read_pending <= read_issue;
      read_arrived <= read_pending;
      pending_word <= copying ? copy_word : host_word;
      pending_copy <= copying;
      arrived_word <= pending_word;
      arrived_copy <= pending_copy;
      if (read_arrived && arrived_copy) begin
        buffer_count <= arrived_word + 4'd1;
      end

      // Answers
      if (read_arrived && (!arrived_copy || arrived_word == 4'd0)) begin
        dump_ack   <= 1'b1;
        dump_rdata <= memory_data;
      end else if (serve_buffer) begin
        dump_ack   <= 1'b1;
        dump_rdata <= buffer[host_word];
      end
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_buffer
    logic        word_clock;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_arrived && arrived_copy && arrived_word == 4'(i)),
      .test_enable (test_enable),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= memory_data;
      end
    end

    assign buffer[i] = word;
  end

  // --------------------------------------------------------------------------
  // Pending and overrun flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      buffer_current <= 1'b0;
    end else begin
      if (copy_start) begin
        buffer_current <= 1'b1;
      end else if (record_done && (head_channel == buffer_channel)) begin
        buffer_current <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      dump_pending <= '0;
      dump_overrun <= '0;
    end else begin
      dump_overrun <= dump_overrun & ~dump_overrun_clear;
      if (buffer_last && host_channel < 6'(CHANNELS)) begin
        dump_pending[host_channel] <= 1'b0;
      end
      if (record_done) begin
        dump_pending[head_channel] <= 1'b1;
        if (dump_pending[head_channel]) begin
          dump_overrun[head_channel] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dump memory port
  // --------------------------------------------------------------------------

  always_comb begin
    dump_enable   = writing || read_issue;
    dump_write    = writing;
    dump_mem_addr = write_address;
    if (!writing) begin
      dump_mem_addr = copying ? (copy_base + {5'd0, copy_word}) : host_address;
    end
  end

  assign dump_wdata = head_word;
  assign dump_wmask = '1;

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
      queue_bound: assert (!(dump_valid && dump_group == 3'd0 && queue_valid[fill_entry]));
      port_single: assert (!(writing && (copying || single_start)));
    end
  end

endmodule
