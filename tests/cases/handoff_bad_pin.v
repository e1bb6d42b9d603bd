// ============================================================================
// handoff_bad_pin.v
// Netlist with a pin the kit cell lacks
// ============================================================================
module cfp_chip (test_mode, irq);
  input test_mode;
  output irq;

  sg13g2_inv_1 u_inv (.A(test_mode), .Z(irq));
endmodule
