/* Hand-off Liberty fault: a timing view of fcc_bank whose pin group lost its closing parenthesis */
library (fcc_bank_broken_pin) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  nom_voltage : 0.63;
  cell (fcc_bank) {
    pin("clk" {
      direction : input;
      capacitance : 1.0;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0;
    }
  }
}
