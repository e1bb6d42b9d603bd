// ============================================================================
// cfp_tx_link.sv
// Output FIFO read side and transmit registers
// ============================================================================

module cfp_tx_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_empty,
  input  logic [25:0] fifo_data,
  input  logic [4:0]  fifo_count,
  output logic        fifo_read,

  output logic        tx_clk,
  output logic        tx_valid,
  output logic        tx_sol,
  output logic        tx_sof,
  output logic [23:0] tx_rgb
);

  localparam int PREFILL_WORDS = 4;
  localparam int START_WAIT    = 16;

  logic        head_sof;
  logic        head_sol;
  logic [23:0] head_rgb;
  logic        start_held;
  logic [4:0]  start_wait;

  assign head_sof = fifo_data[25];
  assign head_sol = fifo_data[24];
  assign head_rgb = fifo_data[23:0];

  // A line that follows a sent pixel goes out at once. After a pause it
  // waits for the prefill, which keeps the line free of underrun gaps, but
  // for no more than START_WAIT cycles: the sent part of a flushed frame can
  // end 1 to 3 pixels into a line, and no further word follows it.
  assign start_held = !fifo_empty && head_sol && !tx_valid && fifo_count < 5'(PREFILL_WORDS);
  assign fifo_read  = !fifo_empty && (!start_held || start_wait == 5'(START_WAIT));

  // Start wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_wait <= '0;
    end else if (start_held && start_wait != 5'(START_WAIT)) begin
      start_wait <= start_wait + 1'b1;
    end else if (!start_held) begin
      start_wait <= '0;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sol   <= 1'b0;
      tx_sof   <= 1'b0;
      tx_rgb   <= '0;
    end else begin
      tx_valid <= fifo_read;
      tx_sol   <= fifo_read & head_sol;
      tx_sof   <= fifo_read & head_sof;
      tx_rgb   <= fifo_read ? head_rgb : 24'd0;
    end
  end

  // Forwarded clock
  assign tx_clk = clk;

endmodule
