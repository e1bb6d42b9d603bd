// ============================================================================
// scan_shift_tb.sv
// Scan shift flush through the four chains of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 4;
  localparam real SHIFT_PERIOD = 20.0;

  logic        core_clk;
  logic        rx_clk;
  logic        spi_sclk;
  logic        rx_valid;
  logic        rx_sol;
  logic        rx_sof;
  logic [9:0]  rx_velocity;
  logic [11:0] rx_power;
  logic [7:0]  rx_bmode;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  wire         tx_clk;
  wire         tx_valid;
  wire         tx_sol;
  wire         tx_sof;
  wire  [23:0] tx_rgb;
  wire         spi_miso;
  wire         irq;

  cfp_chip dut (
    .core_clk    (core_clk),
    .rx_clk      (rx_clk),
    .rx_valid    (rx_valid),
    .rx_sol      (rx_sol),
    .rx_sof      (rx_sof),
    .rx_velocity (rx_velocity),
    .rx_power    (rx_power),
    .rx_bmode    (rx_bmode),
    .tx_clk      (tx_clk),
    .tx_valid    (tx_valid),
    .tx_sol      (tx_sol),
    .tx_sof      (tx_sof),
    .tx_rgb      (tx_rgb),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .irq         (irq)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("FAIL: no +length%0d given", c);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // In test mode every domain runs on core_clk through its clock mux, so the
  // link and SPI clock pins only follow it. Inputs change and outputs are
  // sampled at the falling edge, half a period from each shift.
  localparam int PATTERN_BITS = 4096;

  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int errors;
  int compared;

  initial begin
    core_clk    = 1'b0;
    rx_clk      = 1'b0;
    spi_sclk    = 1'b0;
    rx_valid    = 1'b0;
    rx_sol      = 1'b0;
    rx_sof      = 1'b0;
    rx_velocity = '0;
    rx_power    = '0;
    rx_bmode    = '0;
    spi_cs_n    = 1'b0;
    spi_mosi    = 1'b0;
    rst_n       = 1'b1;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    errors      = 0;
    compared    = 0;
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i < PATTERN_BITS; i++)
        pattern[c][i] = 1'($urandom());

    #(SHIFT_PERIOD);
    for (int cycle = 0; cycle < longest + 512; cycle++) begin
      for (int c = 0; c < CHAINS; c++)
        rx_velocity[c] = pattern[c][cycle % PATTERN_BITS];
      // Every functional data input toggles at random through shift. With
      // scan_en high no flop may capture one, so a chain that took a
      // functional input in place of its scan input shows as a mismatch.
      {rx_valid, rx_sol, rx_sof, spi_mosi} = 4'($urandom());
      rx_velocity[9:CHAINS] = (10 - CHAINS)'($urandom());
      rx_power = 12'($urandom());
      rx_bmode = 8'($urandom());
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b1;
      rx_clk   = 1'b1;
      spi_sclk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
      rx_clk   = 1'b0;
      spi_sclk = 1'b0;
      #(SHIFT_PERIOD / 100.0);

      // After shift number cycle, the last flop of chain c holds the bit
      // that entered length[c] - 1 shifts earlier.
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] - 1) begin
          compared++;
          if (tx_rgb[c] !== pattern[c][(cycle - length[c] + 1) % PATTERN_BITS]) begin
            if (errors < 10)
              $display("MISMATCH chain %0d shift %0d: out %b, expected %b", c, cycle, tx_rgb[c],
                       pattern[c][(cycle - length[c] + 1) % PATTERN_BITS]);
            errors++;
          end
        end
      end
    end

    if (compared == 0)
      $display("FAIL: nothing compared");
    else if (errors > 0)
      $display("FAIL: %0d of %0d scan output bits differ", errors, compared);
    else
      $display("PASS: %0d scan output bits over %0d chains", compared, CHAINS);
    $finish;
  end

endmodule
