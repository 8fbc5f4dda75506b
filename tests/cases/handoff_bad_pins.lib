/* Hand-off read-back fault: a timing view of fcc_bank that has lost every pin but clk, and gained one */
library (fcc_bank_bad_pins) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_voltage : 0.63;
  nom_temperature : 100;
  nom_process : 1;
  cell (fcc_bank) {
    pin (clk) {
      direction : input;
      capacitance : 1.0;
    }
    pin (spare_out) {
      direction : output;
    }
  }
}
