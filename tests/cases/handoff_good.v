// ============================================================================
// handoff_good.v
// Netlist that the read-back accepts
// ============================================================================
module cfp_chip (test_mode, irq);
  input test_mode;
  output irq;

  sg13g2_inv_1 u_inv (.A(test_mode), .Y(irq));
endmodule
