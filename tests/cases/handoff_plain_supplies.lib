/* Hand-off read-back fault: a timing view of fcc_bank with its supplies as plain inputs, as write_timing_model gives them */
library (fcc_bank_plain_supplies) {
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
    pin (VDD) {
      direction : input;
      capacitance : 0.0;
    }
    pin (VSS) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
