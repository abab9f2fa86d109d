// ============================================================================
// spi_slave.sv  SPI mode 0 shifter, frame decode and core requests
// ============================================================================

module spi_slave (
  input  logic        spi_clock,
  input  logic        frame_rst_n,
  input  logic        rst_n,
  input  logic        mosi,
  output logic        miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_toggle,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_DUMMY,
    PHASE_DATA,
    PHASE_IGNORE
  } phase_t;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  phase_t      phase_q;
  logic [4:0]  count_q;
  logic [30:0] shift_q;
  logic        read_q;
  logic [15:0] address_q;
  logic        fetch_valid_q;
  logic        load_q;
  logic [31:0] incoming;
  logic        field_last;
  logic        read_first;
  logic        read_next;
  logic        write_word;
  logic        outstanding;
  logic        issue_read;
  logic        issue_write;
  logic [15:0] issue_address;
  logic        response_synced;
  logic        request_toggle_q;
  logic        request_write_q;
  logic [15:0] request_address_q;
  logic [31:0] request_data_q;
  logic        miso_q;
  logic [30:0] transmit_q;

  // --------------------------------------------------------------------------
  // Field decode
  // --------------------------------------------------------------------------

  // The bit on MOSI is used in the edge that samples it, so a write whose
  // last bit is followed at once by spi_csn rising is still issued.
  assign incoming = {shift_q, mosi};

  always_comb begin
    case (phase_q)
      PHASE_COMMAND: field_last = count_q == 5'd7;
      PHASE_ADDRESS: field_last = count_q == 5'd15;
      PHASE_DUMMY:   field_last = count_q == 5'd7;
      PHASE_DATA:    field_last = count_q == 5'd31;
      default:       field_last = 1'b0;
    endcase
  end

  assign read_first  = (phase_q == PHASE_ADDRESS) && field_last && read_q;
  assign read_next   = (phase_q == PHASE_DATA) && read_q && (count_q == 5'd0);
  assign write_word  = (phase_q == PHASE_DATA) && !read_q && field_last;

  // A request is never issued over one that the core has not answered, so its
  // fields stay stable until the response toggle comes back.
  assign outstanding   = request_toggle_q != response_synced;
  assign issue_read    = (read_first || read_next) && !outstanding;
  assign issue_write   = write_word && !outstanding;
  assign issue_address = read_first ? incoming[15:0] : address_q;

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase_q       <= PHASE_COMMAND;
      count_q       <= 5'd0;
      shift_q       <= 31'd0;
      read_q        <= 1'b0;
      address_q     <= 16'd0;
      fetch_valid_q <= 1'b0;
      load_q        <= 1'b0;
    end else begin
      shift_q <= incoming[30:0];
      count_q <= field_last ? 5'd0 : count_q + 5'd1;
      load_q  <= 1'b0;
      case (phase_q)
        PHASE_COMMAND: begin
          if (field_last) begin
            if (incoming[7:0] == COMMAND_WRITE) begin
              phase_q <= PHASE_ADDRESS;
              read_q  <= 1'b0;
            end else if (incoming[7:0] == COMMAND_READ) begin
              phase_q <= PHASE_ADDRESS;
              read_q  <= 1'b1;
            end else begin
              phase_q <= PHASE_IGNORE;
            end
          end
        end
        PHASE_ADDRESS: begin
          if (field_last) begin
            if (read_q) begin
              phase_q       <= PHASE_DUMMY;
              address_q     <= incoming[15:0] + 16'd1;
              fetch_valid_q <= issue_read;
            end else begin
              phase_q       <= PHASE_DATA;
              address_q     <= incoming[15:0];
            end
          end
        end
        PHASE_DUMMY: begin
          if (field_last) begin
            phase_q <= PHASE_DATA;
            load_q  <= 1'b1;
          end
        end
        PHASE_DATA: begin
          if (read_next) begin
            address_q     <= address_q + 16'd1;
            fetch_valid_q <= issue_read;
          end
          if (field_last) begin
            load_q <= read_q;
          end
          if (write_word) begin
            address_q <= address_q + 16'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Requests to the core
  // --------------------------------------------------------------------------

  // Reset by rst_n alone: spi_csn may rise right after the last bit of a
  // write, and the core still has to read these fields.
  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle_q  <= 1'b0;
      request_write_q   <= 1'b0;
      request_address_q <= 16'd0;
      request_data_q    <= 32'd0;
    end else if (issue_read || issue_write) begin
      request_toggle_q  <= !request_toggle_q;
      request_write_q   <= issue_write;
      request_address_q <= issue_address;
      if (issue_write) begin
        request_data_q <= incoming;
      end
    end
  end

  assign request_toggle  = request_toggle_q;
  assign request_write   = request_write_q;
  assign request_address = request_address_q;
  assign request_data    = request_data_q;

  sync_2ff u_response_sync (
    .clk   (spi_clock),
    .rst_n (rst_n),
    .d     (response_toggle),
    .q     (response_synced)
  );

  // --------------------------------------------------------------------------
  // MISO shifter
  // --------------------------------------------------------------------------

  // Loaded on the falling edge after the last dummy bit or the last bit of a
  // word. The core register is taken only when the synchronized response says
  // it holds this word, and a late answer sends zeros instead.
  always_ff @(negedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q     <= 1'b0;
      transmit_q <= 31'd0;
    end else if (load_q) begin
      if (fetch_valid_q && !outstanding) begin
        miso_q     <= response_data[31];
        transmit_q <= response_data[30:0];
      end else begin
        miso_q     <= 1'b0;
        transmit_q <= 31'd0;
      end
    end else begin
      miso_q     <= transmit_q[30];
      transmit_q <= {transmit_q[29:0], 1'b0};
    end
  end

  assign miso = miso_q;

endmodule
