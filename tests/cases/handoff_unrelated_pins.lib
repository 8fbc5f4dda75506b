/* Hand-off read-back fault: a timing view of fcc_bank with pg_pin supplies, VSS without a voltage_map and one pin of a bus without related supplies */
library (fcc_bank_unrelated_pins) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_voltage : 0.63;
  nom_temperature : 100;
  nom_process : 1;
  type (bank_id) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell (fcc_bank) {
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 1.0;
    }
    bus (bank_id) {
      bus_type : bank_id;
      direction : input;
      related_power_pin : VDD;
      pin (bank_id[2]) {
        direction : input;
        related_ground_pin : VSS;
        capacitance : 1.0;
      }
      pin (bank_id[1]) {
        direction : input;
        related_ground_pin : VSS;
        capacitance : 1.0;
      }
      pin (bank_id[0]) {
        direction : input;
        capacitance : 1.0;
      }
    }
  }
}
