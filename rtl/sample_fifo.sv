// ============================================================================
// sample_fifo.sv  Front-end to core sample FIFO, Gray pointers
// ============================================================================

module sample_fifo (
  input  logic       write_clock,
  input  logic       write_rst_n,
  input  logic       write,
  input  logic [3:0] write_sample,
  output logic       full,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read,
  output logic       valid,
  output logic [3:0] read_sample
);

  localparam int DEPTH = 16;

  logic [3:0] storage_q [DEPTH];
  logic [4:0] write_binary_q;
  logic [4:0] write_gray_q;
  logic [4:0] write_binary_next;
  logic [4:0] read_gray_synced;
  logic [4:0] read_binary_q;
  logic [4:0] read_gray_q;
  logic [4:0] read_binary_next;
  logic [4:0] write_gray_synced;
  logic       write_enable;
  logic       read_enable;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // Full when the write pointer is one lap ahead of the synchronized read
  // pointer, which is the two top Gray bits inverted.
  assign full = write_gray_q == {~read_gray_synced[4:3], read_gray_synced[2:0]};

  assign write_enable      = write && !full;
  assign write_binary_next = write_binary_q + 5'd1;

  always_ff @(posedge write_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= 5'd0;
      write_gray_q   <= 5'd0;
    end else if (write_enable) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        storage_q[entry] <= 4'd0;
      end
    end else if (write_enable) begin
      storage_q[write_binary_q[3:0]] <= write_sample;
    end
  end

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    sync_2ff u_read_pointer_sync (
      .clk   (write_clock),
      .rst_n (write_rst_n),
      .d     (read_gray_q[bit_index]),
      .q     (read_gray_synced[bit_index])
    );

    sync_2ff u_write_pointer_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray_q[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // An entry is read only after the synchronized write pointer has passed it,
  // so its storage flops settled at least one core cycle earlier.
  assign valid            = read_gray_q != write_gray_synced;
  assign read_enable      = read && valid;
  assign read_binary_next = read_binary_q + 5'd1;
  assign read_sample      = storage_q[read_binary_q[3:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary_q <= 5'd0;
      read_gray_q   <= 5'd0;
    end else if (read_enable) begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
