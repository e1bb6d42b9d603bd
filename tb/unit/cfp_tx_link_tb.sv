// ============================================================================
// cfp_tx_link_tb.sv
// Unit testbench for the transmit link and its prefill
// ============================================================================

`timescale 1ns/1ps

module cfp_tx_link_tb;

  localparam int PREFILL_WORDS = 4;
  localparam int START_WAIT    = 16;
  localparam int LINE_WIDTH    = 32;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n    = 1'b0;
  logic        write_enable = 1'b0;
  logic [25:0] write_data   = '0;
  logic        write_full;
  logic        fifo_empty;
  logic [25:0] fifo_data;
  logic [4:0]  fifo_count;
  logic        fifo_read;
  logic        tx_clk;
  logic        tx_valid;
  logic        tx_sol;
  logic        tx_sof;
  logic [23:0] tx_rgb;

  cfp_async_fifo #(
    .WIDTH (26),
    .DEPTH (16)
  ) u_fifo (
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .write_clk    (core_clk),
    .write_rst_n  (rst_n),
    .write_enable (write_enable),
    .write_data   (write_data),
    .write_full   (write_full),
    .read_clk     (link_clk),
    .read_rst_n   (rst_n),
    .read_enable  (fifo_read),
    .read_data    (fifo_data),
    .read_empty   (fifo_empty),
    .read_count   (fifo_count)
  );

  cfp_tx_link dut (
    .clk        (link_clk),
    .rst_n      (rst_n),
    .fifo_empty (fifo_empty),
    .fifo_data  (fifo_data),
    .fifo_count (fifo_count),
    .fifo_read  (fifo_read),
    .tx_clk     (tx_clk),
    .tx_valid   (tx_valid),
    .tx_sol     (tx_sol),
    .tx_sof     (tx_sof),
    .tx_rgb     (tx_rgb)
  );

  always #4.854 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #5.0 link_clk = ~link_clk;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [25:0] expected [$];
  int unsigned errors      = 0;
  int unsigned sent        = 0;
  int unsigned line_starts = 0;
  int          occupancy   = 0;
  bit          gapless     = 1'b0;
  bit          started     = 1'b0;
  bit          valid_previous = 1'b0;

  task automatic fail(input string message);
    $display("FAIL at %0t: %s", $realtime, message);
    errors++;
  endtask

  // Writer side of the occupancy
  always @(posedge core_clk) begin
    if (write_enable && !write_full && u_fifo.write_side_rst_n) begin
      expected.push_back(write_data);
      occupancy++;
    end
  end

  // Pins
  int unsigned held_cycles = 0;

  always @(posedge link_clk) begin
    if (fifo_read && rst_n) begin
      occupancy--;
      if (fifo_data[24] && !tx_valid) begin
        line_starts++;
        if (occupancy + 1 < PREFILL_WORDS && held_cycles < START_WAIT) begin
          fail($sformatf("line started after a pause with %0d words held after %0d cycles",
                         occupancy + 1, held_cycles));
        end
      end
      held_cycles = 0;
    end else if (rst_n && !fifo_empty && fifo_data[24] && !tx_valid) begin
      held_cycles++;
      if (held_cycles > START_WAIT) begin
        fail($sformatf("line start held for %0d cycles", held_cycles));
      end
    end else begin
      held_cycles = 0;
    end
  end

  always @(negedge link_clk) begin
    if (tx_clk !== link_clk) begin
      fail("tx_clk is not the link clock");
    end
    if (!tx_valid && (tx_sol || tx_sof || tx_rgb != 0)) begin
      fail("outputs not zero while tx_valid is low");
    end
    if (!rst_n && tx_valid) begin
      fail("tx_valid in reset");
    end
    if (tx_valid) begin
      sent++;
      if (expected.size() == 0) begin
        fail("pixel sent that was never written");
      end else begin
        if ({tx_sof, tx_sol, tx_rgb} !== expected[0]) begin
          fail($sformatf("sent %h, expected %h", {tx_sof, tx_sol, tx_rgb}, expected[0]));
        end
        void'(expected.pop_front());
      end
      started = 1'b1;
    end
    if (gapless && started && valid_previous && !tx_valid && expected.size() != 0) begin
      fail("gap in the output of a gapless stream");
    end
    valid_previous = tx_valid;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  function automatic logic [25:0] pixel(input int index, input int line_width);
    return {index == 0, index % line_width == 0, 24'($urandom())};
  endfunction

  task automatic write_word(input logic [25:0] word);
    @(negedge core_clk);
    write_enable = 1'b1;
    write_data   = word;
    @(negedge core_clk);
    write_enable = 1'b0;
  endtask

  // Pixels leave the core at the link rate, because each step follows an input
  // sample. One word is written on a core edge for each link edge.
  int credits = 0;

  always @(posedge link_clk) begin
    credits++;
  end

  task automatic write_at_link_rate(input int count, input int line_width);
    @(posedge link_clk);
    credits = 0;
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      while (credits == 0) begin
        write_enable = 1'b0;
        @(negedge core_clk);
      end
      credits--;
      write_enable = 1'b1;
      write_data   = pixel(i, line_width);
    end
    @(negedge core_clk);
    write_enable = 1'b0;
  endtask

  // Flush rate, 15 of every 16 core cycles
  task automatic write_at_flush_rate(input int count, input int line_width);
    int index;
    index = 0;
    for (int cycle = 0; index < count; cycle++) begin
      @(negedge core_clk);
      write_enable = (cycle % 16) != 15;
      write_data   = pixel(index, line_width);
      if (write_enable) begin
        index++;
      end
    end
    @(negedge core_clk);
    write_enable = 1'b0;
  endtask

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while (expected.size() != 0 && cycles < 2000) begin
      @(posedge link_clk);
      cycles++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d pixels never sent", expected.size()));
      expected.delete();
    end
    repeat (4) @(posedge link_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (5) @(posedge link_clk);
    rst_n = 1'b1;
    repeat (8) @(posedge link_clk);

    $display("-- a line start waits for the prefill");
    write_word({1'b1, 1'b1, 24'h123456});
    write_word({1'b0, 1'b0, 24'h234567});
    write_word({1'b0, 1'b0, 24'h345678});
    write_word({1'b0, 1'b0, 24'h456789});
    wait_drained();
    if (sent != 4) begin
      fail($sformatf("%0d pixels sent after the fourth word", sent));
    end

    $display("-- a short line leaves after the start wait");
    write_word({1'b1, 1'b1, 24'h567890});
    write_word({1'b0, 1'b0, 24'h678901});
    write_word({1'b0, 1'b0, 24'h789012});
    repeat (10) @(posedge link_clk);
    if (sent != 4) begin
      fail("short line left before the start wait");
    end
    repeat (30) @(posedge link_clk);
    if (sent != 7) begin
      fail($sformatf("%0d of 3 pixels of a short line sent after the start wait", sent - 4));
    end
    wait_drained();

    $display("-- a gap inside a line resumes without prefill");
    write_word({1'b0, 1'b1, 24'h111111});
    for (int i = 1; i < 12; i++) begin
      write_word({2'b00, 24'(i)});
    end
    wait_drained();
    write_word({2'b00, 24'hAAAAAA});
    repeat (3) @(posedge link_clk);
    if (expected.size() != 0) begin
      fail("pixel inside a line waited after a pause");
    end
    wait_drained();

    $display("-- gapless input gives gapless lines and frames");
    gapless = 1'b1;
    started = 1'b0;
    write_at_link_rate(LINE_WIDTH * 24, LINE_WIDTH);
    write_at_link_rate(LINE_WIDTH * 24, LINE_WIDTH);
    write_at_link_rate(8 * 40, 8);
    wait_drained();
    gapless = 1'b0;

    $display("-- flush-rate tail");
    write_at_flush_rate(LINE_WIDTH * 8, LINE_WIDTH);
    wait_drained();

    $display("-- reset in mid-traffic");
    fork
      write_at_link_rate(LINE_WIDTH * 4, LINE_WIDTH);
      begin
        repeat (50) @(posedge link_clk);
        #2.2 rst_n = 1'b0;
        expected.delete();
        occupancy = 0;
        repeat (12) @(posedge link_clk);
        #0.1 rst_n = 1'b1;
      end
    join
    wait_drained();
    write_at_link_rate(LINE_WIDTH * 4, LINE_WIDTH);
    wait_drained();

    $display("cfp_tx_link_tb: %0d pixels sent, %0d line starts after a pause", sent, line_starts);
    if (errors == 0 && expected.size() == 0 && sent > 1000) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

endmodule
