// ============================================================================
// host_bridge.sv  SPI requests, register map and memory access
// ============================================================================

module host_bridge (
  input  logic         clk,
  input  logic         rst_n,

  // SPI handshake
  input  logic         spi_request_toggle,
  input  logic         spi_request_write,
  input  logic [15:0]  spi_request_address,
  input  logic [31:0]  spi_request_data,
  output logic         spi_response_toggle,
  output logic [31:0]  spi_response_data,

  // Soft resets
  output logic         corr_reset_request,
  output logic         fe0_reset_request,
  output logic         fe1_reset_request,

  // Front-ends and time marks
  input  logic         fe0_overrun,
  input  logic         fe1_overrun,
  input  logic [15:0]  fe0_window_count,
  input  logic [15:0]  fe1_window_count,
  input  logic         tm_event,
  output logic [16:0]  tm_out_match,

  // Pins
  output logic         irq,
  output logic         err,

  // Datapath configuration and status
  output logic [47:0]  channel_enable,
  output logic [47:0]  channel_fe,
  output logic [191:0] code_length,
  output logic         snap_request,
  output logic [47:0]  dump_overrun_clear,
  input  logic [31:0]  visit_count,
  input  logic [47:0]  dump_pending,
  input  logic [47:0]  dump_overrun,
  input  logic         snap_busy,
  input  logic [7:0]   snap_count,

  // Code memory
  output logic         code_req,
  output logic         code_write,
  output logic [10:0]  code_addr,
  output logic [31:0]  code_wdata,
  input  logic         code_ack,
  input  logic [31:0]  code_rdata,

  // Channel state
  output logic         state_req,
  output logic         state_write,
  output logic [8:0]   state_addr,
  output logic [95:0]  state_wdata,
  output logic [95:0]  state_wmask,
  input  logic         state_ack,
  input  logic [95:0]  state_rdata,

  // Dump records
  output logic         dump_req,
  output logic [8:0]   dump_addr,
  input  logic         dump_ack,
  input  logic [31:0]  dump_rdata
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] DEVICE_ID          = 32'h4B4E_0001;
  localparam logic [11:0] CODE_LENGTH_RESET  = 12'd1022;

  localparam logic [7:0]  ADDRESS_ID           = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL      = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS       = 8'h02;
  localparam logic [7:0]  ADDRESS_IRQ_ENABLE   = 8'h03;
  localparam logic [7:0]  ADDRESS_IRQ_STATUS   = 8'h04;
  localparam logic [7:0]  ADDRESS_SNAP_COUNT   = 8'h05;
  localparam logic [7:0]  ADDRESS_TM_IN_WINDOW = 8'h06;
  localparam logic [7:0]  ADDRESS_TM_OUT_MATCH = 8'h07;
  localparam logic [7:0]  ADDRESS_WINDOW       = 8'h08;
  localparam logic [7:0]  ADDRESS_VISIT_COUNT  = 8'h09;
  localparam logic [7:0]  ADDRESS_PENDING0     = 8'h20;
  localparam logic [7:0]  ADDRESS_PENDING1     = 8'h21;
  localparam logic [7:0]  ADDRESS_OVERRUN0     = 8'h22;
  localparam logic [7:0]  ADDRESS_OVERRUN1     = 8'h23;

  localparam int SOFT_RESET_CYCLES = 32;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_ACCESS
  } bridge_state_t;

  bridge_state_t bridge_state_q;

  // Request taken from the SPI side
  logic         request_synced;
  logic         request_seen_q;
  logic         request_new;
  logic         command_write_q;
  logic [15:0]  command_address_q;
  logic [31:0]  command_data_q;

  // Response to the SPI side
  logic         response_toggle_q;
  logic [31:0]  response_data_q;

  // Address decode
  logic         region_register;
  logic         region_code;
  logic         region_dump;
  logic         region_state;
  logic         region_snapshot;
  logic [1:0]   frame;
  logic [8:0]   word_address;
  logic [5:0]   state_channel;
  logic [2:0]   state_word;
  logic         latch_hit;
  logic [31:0]  latch_frame;
  logic [31:0]  read_frame;
  logic [63:0]  enable_by_channel;
  logic [95:0]  host_mask;
  logic [95:0]  commit_mask;
  logic         state_fresh_read;
  logic         state_commit;

  // Registers
  logic [7:0]   register_offset;
  logic [31:0]  register_value;
  logic         register_write;
  logic [5:0]   config_channel;
  logic         config_channel_valid;
  logic         fe0_overrun_q;
  logic         fe1_overrun_q;
  logic         tm_event_q;
  logic [2:0]   irq_enable_q;
  logic [2:0]   irq_status;
  logic [31:0]  pending_low;
  logic [31:0]  pending_high;
  logic [31:0]  overrun_low;
  logic [31:0]  overrun_high;
  logic [31:0]  status_value;
  logic [31:0]  length_value;
  logic [31:0]  config_value;
  logic         length_selected;
  logic [31:0]  tm_in_window_q;
  logic [16:0]  tm_out_match_q;
  logic [11:0]  code_length_q [16];
  logic [47:0]  channel_enable_q;
  logic [47:0]  channel_fe_q;
  logic [47:0]  dump_overrun_clear_q;
  logic         snap_request_q;
  logic         irq_q;
  logic         err_q;
  logic         any_overrun;

  // Soft resets
  logic [2:0]   soft_reset_start;
  logic [2:0]   soft_reset_active_q;
  logic [4:0]   soft_reset_count_q [3];

  // State read latch and write register
  logic         latch_valid_q;
  logic [8:0]   latch_address_q;
  logic [95:0]  latch_data_q;
  logic [63:0]  write_register_q;

  // Memory requests
  logic         code_req_q;
  logic         state_req_q;
  logic         commit_enabled_q;
  logic         dump_req_q;

  // --------------------------------------------------------------------------
  // SPI request
  // --------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_request_toggle),
    .q     (request_synced)
  );

  assign request_new = (bridge_state_q == STATE_IDLE) && (request_synced != request_seen_q);

  // The SPI side holds its fields from the toggle until the response, so
  // they are taken once here and decoded from these copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q    <= 1'b0;
      command_write_q   <= 1'b0;
      command_address_q <= 16'd0;
      command_data_q    <= 32'd0;
    end else if (request_new) begin
      request_seen_q    <= request_synced;
      command_write_q   <= spi_request_write;
      command_address_q <= spi_request_address;
      command_data_q    <= spi_request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  assign region_register = command_address_q[15:8] == 8'h00;
  assign region_code     = command_address_q[15:11] == 5'b0_0010;
  assign region_dump     = (command_address_q[15:9] == 7'b001_0000) && (command_address_q[8:0] < 9'd480);
  assign region_state    = (command_address_q[15:11] == 5'b0_1000) && (command_address_q[10:0] < 11'h600);
  assign region_snapshot = (command_address_q[15:8] == 8'h60) && (command_address_q[7:0] < 8'hC0);

  assign frame         = command_address_q[1:0];
  assign state_channel = region_snapshot ? command_address_q[7:2] : command_address_q[10:5];
  assign state_word    = command_address_q[4:2];
  assign word_address  = region_snapshot ? {3'b110, command_address_q[7:2]} : command_address_q[10:2];
  assign latch_hit     = latch_valid_q && (latch_address_q == word_address);

  // Host-owned fields of W0, W1 and W2. An enabled channel takes only these,
  // and a commit with no bit left is dropped.
  always_comb begin
    case (state_word)
      3'd0:    host_mask = {5'd0, 7'h7F, 84'd0};
      3'd1:    host_mask = {12'd0, {84{1'b1}}};
      3'd2:    host_mask = {84'd0, 12'hFFF};
      default: host_mask = 96'd0;
    endcase
  end

  assign enable_by_channel = {16'd0, channel_enable_q};
  assign commit_mask       = enable_by_channel[state_channel] ? host_mask : {96{1'b1}};

  // Frame 0 always reads the word, frames 1 and 2 only when the latch misses
  assign state_fresh_read = (region_state || region_snapshot) && !command_write_q && (frame != 2'd3) &&
                            ((frame == 2'd0) || !latch_hit);
  assign state_commit     = region_state && command_write_q && (frame == 2'd2) && (|commit_mask);

  // Frame of the read latch and of a fresh state word
  assign latch_frame = (frame == 2'd0) ? latch_data_q[31:0] :
                       (frame == 2'd1) ? latch_data_q[63:32] :
                       (frame == 2'd2) ? latch_data_q[95:64] : 32'd0;
  assign read_frame  = (frame == 2'd0) ? state_rdata[31:0] :
                       (frame == 2'd1) ? state_rdata[63:32] :
                       (frame == 2'd2) ? state_rdata[95:64] : 32'd0;

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  assign register_offset      = command_address_q[7:0];
  assign config_channel       = register_offset[5:0];
  assign config_channel_valid = (register_offset[7:6] == 2'b01) && (config_channel < 6'd48);

  assign any_overrun = fe0_overrun_q || fe1_overrun_q || (|dump_overrun);
  assign irq_status  = {any_overrun, tm_event_q, |dump_pending};

  assign pending_low     = dump_pending[31:0];
  assign pending_high    = {16'd0, dump_pending[47:32]};
  assign overrun_low     = dump_overrun[31:0];
  assign overrun_high    = {16'd0, dump_overrun[47:32]};
  assign status_value    = {27'd0, tm_event_q, snap_busy, |dump_overrun, fe1_overrun_q, fe0_overrun_q};
  assign length_value    = {20'd0, code_length_q[register_offset[3:0]]};
  assign config_value    = {30'd0, channel_fe_q[config_channel], channel_enable_q[config_channel]};
  assign length_selected = register_offset[7:4] == 4'h1;

  always_comb begin
    register_value = 32'd0;
    case (register_offset)
      ADDRESS_ID:           register_value = DEVICE_ID;
      ADDRESS_CONTROL:      register_value = {29'd0, soft_reset_active_q};
      ADDRESS_STATUS:       register_value = status_value;
      ADDRESS_IRQ_ENABLE:   register_value = {29'd0, irq_enable_q};
      ADDRESS_IRQ_STATUS:   register_value = {29'd0, irq_status};
      ADDRESS_SNAP_COUNT:   register_value = {24'd0, snap_count};
      ADDRESS_TM_IN_WINDOW: register_value = tm_in_window_q;
      ADDRESS_TM_OUT_MATCH: register_value = {15'd0, tm_out_match_q};
      ADDRESS_WINDOW:       register_value = {fe1_window_count, fe0_window_count};
      ADDRESS_VISIT_COUNT:  register_value = visit_count;
      ADDRESS_PENDING0:     register_value = pending_low;
      ADDRESS_PENDING1:     register_value = pending_high;
      ADDRESS_OVERRUN0:     register_value = overrun_low;
      ADDRESS_OVERRUN1:     register_value = overrun_high;
      default: begin
        if (length_selected) begin
          register_value = length_value;
        end else if (config_channel_valid) begin
          register_value = config_value;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Request sequence
  // --------------------------------------------------------------------------

  // Register accesses and reads from the latch answer in the decode cycle.
  // Memory accesses hold their request until the acknowledge, which carries
  // the read data, and answer in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_state_q    <= STATE_IDLE;
      response_toggle_q <= 1'b0;
      response_data_q   <= 32'd0;
      code_req_q        <= 1'b0;
      state_req_q       <= 1'b0;
      commit_enabled_q  <= 1'b0;
      dump_req_q        <= 1'b0;
      latch_valid_q     <= 1'b0;
      latch_address_q   <= 9'd0;
      latch_data_q      <= 96'd0;
      write_register_q  <= 64'd0;
    end else begin
      case (bridge_state_q)
        STATE_IDLE: begin
          if (request_new) begin
            bridge_state_q <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          bridge_state_q <= STATE_IDLE;
          if (region_register) begin
            response_toggle_q <= request_seen_q;
            response_data_q   <= command_write_q ? 32'd0 : register_value;
          end else if (region_code) begin
            bridge_state_q <= STATE_ACCESS;
            code_req_q     <= 1'b1;
          end else if (region_dump && !command_write_q) begin
            bridge_state_q <= STATE_ACCESS;
            dump_req_q     <= 1'b1;
          end else if (state_fresh_read) begin
            bridge_state_q <= STATE_ACCESS;
            state_req_q    <= 1'b1;
          end else if (state_commit) begin
            bridge_state_q   <= STATE_ACCESS;
            state_req_q      <= 1'b1;
            commit_enabled_q <= enable_by_channel[state_channel];
            if (latch_hit) begin
              latch_valid_q <= 1'b0;
            end
          end else begin
            // Frames 1 and 2 from the latch, the write register, and every
            // dropped write or unmapped read
            response_toggle_q <= request_seen_q;
            response_data_q   <= 32'd0;
            if ((region_state || region_snapshot) && !command_write_q && latch_hit) begin
              response_data_q <= latch_frame;
            end
            if (region_state && command_write_q && (frame == 2'd0)) begin
              write_register_q[31:0] <= command_data_q;
            end
            if (region_state && command_write_q && (frame == 2'd1)) begin
              write_register_q[63:32] <= command_data_q;
            end
          end
        end

        STATE_ACCESS: begin
          if (code_req_q && code_ack) begin
            bridge_state_q    <= STATE_IDLE;
            code_req_q        <= 1'b0;
            response_toggle_q <= request_seen_q;
            response_data_q   <= command_write_q ? 32'd0 : code_rdata;
          end
          if (dump_req_q && dump_ack) begin
            bridge_state_q    <= STATE_IDLE;
            dump_req_q        <= 1'b0;
            response_toggle_q <= request_seen_q;
            response_data_q   <= dump_rdata;
          end
          if (state_req_q && state_ack) begin
            bridge_state_q    <= STATE_IDLE;
            state_req_q       <= 1'b0;
            response_toggle_q <= request_seen_q;
            response_data_q   <= 32'd0;
            if (!command_write_q) begin
              latch_valid_q   <= 1'b1;
              latch_address_q <= word_address;
              latch_data_q    <= state_rdata;
              response_data_q <= read_frame;
            end
          end
        end

        default: begin
          bridge_state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign spi_response_toggle = response_toggle_q;
  assign spi_response_data   = response_data_q;

  // Request fields come from the command copy, which holds until the bridge
  // is idle again, and from the ENABLE bit taken at the commit.
  assign code_req    = code_req_q;
  assign code_write  = command_write_q;
  assign code_addr   = command_address_q[10:0];
  assign code_wdata  = command_data_q;
  assign state_req   = state_req_q;
  assign state_write = command_write_q;
  assign state_addr  = word_address;
  assign state_wdata = {command_data_q, write_register_q};
  assign state_wmask = commit_enabled_q ? host_mask : {96{1'b1}};
  assign dump_req    = dump_req_q;
  assign dump_addr   = command_address_q[8:0];

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  assign register_write   = (bridge_state_q == STATE_DECODE) && region_register && command_write_q;
  assign soft_reset_start = (register_write && (register_offset == ADDRESS_CONTROL)) ? command_data_q[2:0] : 3'b000;

  // Bit 0 CORR_RESET, bit 1 FE0_RESET, bit 2 FE1_RESET. A second start while
  // one runs begins the 32 cycles again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_active_q <= 3'b000;
      for (int index = 0; index < 3; index++) begin
        soft_reset_count_q[index] <= 5'd0;
      end
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (soft_reset_start[index]) begin
          soft_reset_active_q[index] <= 1'b1;
          soft_reset_count_q[index]  <= 5'd0;
        end else if (soft_reset_active_q[index]) begin
          soft_reset_count_q[index] <= soft_reset_count_q[index] + 5'd1;
          if (soft_reset_count_q[index] == 5'(SOFT_RESET_CYCLES - 1)) begin
            soft_reset_active_q[index] <= 1'b0;
          end
        end
      end
    end
  end

  assign corr_reset_request = soft_reset_active_q[0];
  assign fe0_reset_request  = soft_reset_active_q[1];
  assign fe1_reset_request  = soft_reset_active_q[2];

  // Flags set by an event in the same cycle as a W1C write stay set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe0_overrun_q <= 1'b0;
      fe1_overrun_q <= 1'b0;
      tm_event_q    <= 1'b0;
    end else begin
      if (fe0_reset_request) begin
        fe0_overrun_q <= 1'b0;
      end else if (fe0_overrun) begin
        fe0_overrun_q <= 1'b1;
      end else if (register_write && (register_offset == ADDRESS_STATUS) && command_data_q[0]) begin
        fe0_overrun_q <= 1'b0;
      end

      if (fe1_reset_request) begin
        fe1_overrun_q <= 1'b0;
      end else if (fe1_overrun) begin
        fe1_overrun_q <= 1'b1;
      end else if (register_write && (register_offset == ADDRESS_STATUS) && command_data_q[1]) begin
        fe1_overrun_q <= 1'b0;
      end

      if (tm_event) begin
        tm_event_q <= 1'b1;
      end else if (register_write && (register_offset == ADDRESS_STATUS) && command_data_q[4]) begin
        tm_event_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q   <= 3'd0;
      tm_out_match_q <= 17'd0;
      tm_in_window_q <= 32'd0;
      channel_fe_q   <= 48'd0;
      for (int code = 0; code < 16; code++) begin
        code_length_q[code] <= CODE_LENGTH_RESET;
      end
    end else begin
      if (register_write && (register_offset == ADDRESS_IRQ_ENABLE)) begin
        irq_enable_q <= command_data_q[2:0];
      end
      if (register_write && (register_offset == ADDRESS_TM_OUT_MATCH)) begin
        tm_out_match_q <= command_data_q[16:0];
      end
      if (register_write && length_selected) begin
        code_length_q[register_offset[3:0]] <= command_data_q[11:0];
      end
      if (register_write && config_channel_valid) begin
        channel_fe_q[config_channel] <= command_data_q[1];
      end
      if (tm_event) begin
        tm_in_window_q <= {fe1_window_count, fe0_window_count};
      end
    end
  end

  // CORR_RESET holds every ENABLE bit clear for its whole length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable_q <= 48'd0;
    end else if (corr_reset_request) begin
      channel_enable_q <= 48'd0;
    end else if (register_write && config_channel_valid) begin
      channel_enable_q[config_channel] <= command_data_q[0];
    end
  end

  // One-cycle pulses to the datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_request_q       <= 1'b0;
      dump_overrun_clear_q <= 48'd0;
    end else begin
      snap_request_q       <= tm_event || (register_write && (register_offset == ADDRESS_CONTROL) && command_data_q[4]);
      dump_overrun_clear_q <= 48'd0;
      if (register_write && (register_offset == ADDRESS_OVERRUN0)) begin
        dump_overrun_clear_q[31:0] <= command_data_q;
      end
      if (register_write && (register_offset == ADDRESS_OVERRUN1)) begin
        dump_overrun_clear_q[47:32] <= command_data_q[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
      err_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_enable_q);
      err_q <= any_overrun;
    end
  end

  assign irq                = irq_q;
  assign err                = err_q;
  assign tm_out_match       = tm_out_match_q;
  assign channel_enable     = channel_enable_q;
  assign channel_fe         = channel_fe_q;
  assign snap_request       = snap_request_q;
  assign dump_overrun_clear = dump_overrun_clear_q;

  always_comb begin
    for (int code = 0; code < 16; code++) begin
      code_length[12 * code +: 12] = code_length_q[code];
    end
  end

endmodule
