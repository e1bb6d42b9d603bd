// ============================================================================
// cfp_async_fifo_tb.sv
// Unit testbench for the dual-clock FIFO
// ============================================================================

`timescale 1ns/1ps

module cfp_async_fifo_tb;

  parameter int WIDTH = 33;
  parameter int DEPTH = 8;

  localparam int PHASES        = 24;
  localparam int PHASE_CYCLES  = 1500;
  localparam int DRAIN_CYCLES  = 200;

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  realtime write_period = 10.0;
  realtime read_period  = 9.708;

  logic                   write_clk = 1'b0;
  logic                   read_clk  = 1'b0;
  logic                   write_rst_n = 1'b0;
  logic                   read_rst_n  = 1'b0;
  logic                   write_enable = 1'b0;
  logic                   read_enable  = 1'b0;
  logic [WIDTH-1:0]       write_data = '0;
  logic                   write_full;
  logic [WIDTH-1:0]       read_data;
  logic                   read_empty;
  logic [$clog2(DEPTH):0] read_count;

  int unsigned write_percent = 50;
  int unsigned read_percent  = 50;
  bit          stop_writing  = 1'b0;
  bit          done          = 1'b0;

  cfp_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_enable (write_enable),
    .write_data   (write_data),
    .write_full   (write_full),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .read_empty   (read_empty),
    .read_count   (read_count)
  );

  initial begin
    if ($test$plusargs("swap")) begin
      write_period = 9.708;
      read_period  = 10.0;
    end
    forever #(write_period / 2) write_clk = ~write_clk;
  end

  initial begin
    #0.37;
    forever #(read_period / 2) read_clk = ~read_clk;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [WIDTH-1:0] expected [$];
  int unsigned      errors   = 0;
  int unsigned      written  = 0;
  int unsigned      compared = 0;
  int unsigned      resets   = 0;
  int unsigned      refused  = 0;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word = (word << 32) | WIDTH'($urandom());
    end
    return word;
  endfunction

  // Every unread word is lost when either side enters reset.
  always @(negedge dut.either_rst_n) begin
    expected.delete();
  end

  // Writer
  initial begin
    @(posedge write_rst_n);
    forever begin
      @(negedge write_clk);
      write_enable = !stop_writing && ($urandom_range(99) < write_percent);
      write_data   = random_word();
      @(posedge write_clk);
      if (write_enable && write_full) begin
        refused++;
      end
      if (write_enable && !write_full && dut.write_side_rst_n) begin
        expected.push_back(write_data);
        written++;
        if (expected.size() > DEPTH) begin
          $display("FAIL: %0d words held in a FIFO of %0d", expected.size(), DEPTH);
          errors++;
        end
      end
    end
  end

  // Reader
  initial begin
    @(posedge read_rst_n);
    forever begin
      @(negedge read_clk);
      read_enable = $urandom_range(99) < read_percent;
      @(posedge read_clk);
      if (dut.read_side_rst_n) begin
        if (read_empty != (read_count == 0)) begin
          $display("FAIL: empty %0b with count %0d at %0t", read_empty, read_count, $realtime);
          errors++;
        end
        if (read_count > DEPTH) begin
          $display("FAIL: count %0d above depth at %0t", read_count, $realtime);
          errors++;
        end
        if (read_count > expected.size()) begin
          $display("FAIL: count %0d above %0d words written at %0t", read_count, expected.size(), $realtime);
          errors++;
        end
      end
      if (read_enable && !read_empty && dut.read_side_rst_n) begin
        if (expected.size() == 0) begin
          $display("FAIL: read of %h with nothing written at %0t", read_data, $realtime);
          errors++;
        end else begin
          if (read_data !== expected[0]) begin
            $display("FAIL: read %h, expected %h at %0t", read_data, expected[0], $realtime);
            errors++;
          end
          void'(expected.pop_front());
          compared++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic reset_side(input bit write_side, input bit read_side);
    int unsigned length;
    length = $urandom_range(1, 20);
    #($urandom_range(0, 9000) / 1000.0);
    if (write_side) write_rst_n = 1'b0;
    if (read_side)  read_rst_n  = 1'b0;
    resets++;
    repeat (length) @(posedge write_clk);
    if (write_side) begin
      @(posedge write_clk);
      #0.1 write_rst_n = 1'b1;
    end
    if (read_side) begin
      @(posedge read_clk);
      #0.1 read_rst_n = 1'b1;
    end
  endtask

  int unsigned rates [4] = '{10, 50, 90, 100};

  initial begin
    #25 write_rst_n = 1'b1;
    #3  read_rst_n  = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      write_percent = rates[$urandom_range(3)];
      read_percent  = rates[$urandom_range(3)];
      repeat ($urandom_range(PHASE_CYCLES / 2, PHASE_CYCLES)) @(posedge write_clk);
      case (phase % 4)
        1: reset_side(1'b1, 1'b0);
        2: reset_side(1'b0, 1'b1);
        3: reset_side(1'b1, 1'b1);
        default: ;
      endcase
    end

    // Drain
    stop_writing = 1'b1;
    read_percent = 100;
    repeat (DRAIN_CYCLES) @(posedge read_clk);
    if (expected.size() != 0) begin
      $display("FAIL: %0d words never read", expected.size());
      errors++;
    end

    $display("cfp_async_fifo_tb WIDTH %0d DEPTH %0d write %.3f ns read %.3f ns: %0d written, %0d compared, %0d refused when full, %0d resets",
             WIDTH, DEPTH, write_period, read_period, written, compared, refused, resets);
    if (errors == 0 && compared > 5000 && refused > 100) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

endmodule
