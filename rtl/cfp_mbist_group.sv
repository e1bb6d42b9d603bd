// ============================================================================
// cfp_mbist_group.sv
// BIST register stage at one macro group
// ============================================================================

module cfp_mbist_group #(
  parameter int MACROS       = 1,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS    = 32
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // From the controller
  input  logic                                   march_enable,
  input  logic                                   march_men,
  input  logic                                   march_wen,
  input  logic                                   march_ren,
  input  logic [ADDRESS_BITS-1:0]                march_address,
  input  logic                                   march_pattern,
  output logic [MACROS-1:0][DATA_BITS-1:0]       march_read_data,

  // Macro BIST bundles
  output logic [MACROS-1:0]                      bist_en,
  output logic [MACROS-1:0]                      bist_men,
  output logic [MACROS-1:0]                      bist_wen,
  output logic [MACROS-1:0]                      bist_ren,
  output logic [MACROS-1:0][ADDRESS_BITS-1:0]    bist_addr,
  output logic [MACROS-1:0][DATA_BITS-1:0]       bist_din,
  input  logic [MACROS-1:0][DATA_BITS-1:0]       bist_dout
);

  logic                    enable_q;
  logic                    men_q;
  logic                    wen_q;
  logic                    ren_q;
  logic [ADDRESS_BITS-1:0] address_q;
  logic                    pattern_q;
  logic [MACROS-1:0]       read_clk;

  // --------------------------------------------------------------------------
  // Bundle stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      men_q     <= 1'b0;
      wen_q     <= 1'b0;
      ren_q     <= 1'b0;
      address_q <= '0;
      pattern_q <= 1'b0;
    end else begin
      enable_q  <= march_enable;
      men_q     <= march_men;
      wen_q     <= march_wen;
      ren_q     <= march_ren;
      address_q <= march_address;
      pattern_q <= march_pattern;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign bist_en[m]   = enable_q;
    assign bist_men[m]  = men_q;
    assign bist_wen[m]  = wen_q;
    assign bist_ren[m]  = ren_q;
    assign bist_addr[m] = address_q;
    assign bist_din[m]  = {DATA_BITS{pattern_q}};
  end

  // --------------------------------------------------------------------------
  // Read data stage
  // --------------------------------------------------------------------------

  // The macro outputs change on every functional read, so the capture flops
  // are clocked only while BIST_EN is high. Each macro has a clock gate of its
  // own, placed at its pins, so that the gated tree covers one macro's
  // capture flops and not the whole group (the clock-tree run with one gate
  // for the six frame-store macros built eight levels below it).
  // Taken straight from DOUT, because the 1024x64 access leaves little of the
  // cycle. Placement puts these flops at the macro pins.
  for (genvar m = 0; m < MACROS; m++) begin : g_read
    cfp_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (enable_q),
      .test_enable (scan_en),
      .gated_clk   (read_clk[m])
    );

    always_ff @(posedge read_clk[m]) begin
      march_read_data[m] <= bist_dout[m];
    end
  end

endmodule
