/* ==========================================================================
   handoff_truncated.lib
   Timing view cut off inside its cell
   ========================================================================== */
library (cfp_chip_typ) {
  delay_model                    : table_lookup;
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  capacitive_load_unit (1,pF);

  cell ("cfp_chip") {
    pin("rst_n") {
      direction : input;
      capacitance : 0.2399;
    }
