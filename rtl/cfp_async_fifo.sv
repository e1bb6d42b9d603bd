// ============================================================================
// cfp_async_fifo.sv
// Dual-clock FIFO with Gray-coded pointers
// ============================================================================

module cfp_async_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 8
) (
  input  logic                     test_mode,
  input  logic                     scan_en,

  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_enable,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_full,

  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_enable,
  output logic [WIDTH-1:0]         read_data,
  output logic                     read_empty,
  output logic [$clog2(DEPTH):0]   read_count
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  localparam logic [POINTER_BITS-1:0] FULL_PATTERN = {2'b11, {(POINTER_BITS - 2){1'b0}}};

  // ==========================================================================
  // Side resets
  // ==========================================================================

  // A reset of either side clears the pointers of both. The FIFO then restarts
  // empty on both sides, and no stale pointer crosses.
  logic either_rst_n;
  logic write_side_rst_n;
  logic read_side_rst_n;

  assign either_rst_n = write_rst_n & read_rst_n;

  cfp_reset_sync u_write_reset (
    .clk        (write_clk),
    .rst_n      (either_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (write_side_rst_n)
  );

  cfp_reset_sync u_read_reset (
    .clk        (read_clk),
    .rst_n      (either_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (read_side_rst_n)
  );

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    write_accept;

  cfp_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_side_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign write_full        = (write_gray ^ read_gray_synced) == FULL_PATTERN;
  assign write_accept      = write_enable & ~write_full;
  assign write_address     = write_binary[ADDRESS_BITS-1:0];
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_enable;
    logic             word_clk;
    logic [WIDTH-1:0] storage_word;

    assign word_enable = write_accept && write_address == ADDRESS_BITS'(i);

    cfp_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage_word <= write_data;
    end

    assign storage[i] = storage_word;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_binary_synced;
  logic                    read_accept;

  cfp_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_side_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_empty       = read_gray == write_gray_synced;
  assign read_accept      = read_enable & ~read_empty;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data        = storage[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Occupancy
  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_gray_to_binary
    assign write_binary_synced[b] = ^write_gray_synced[POINTER_BITS-1:b];
  end

  assign read_count = write_binary_synced - read_binary;

endmodule
