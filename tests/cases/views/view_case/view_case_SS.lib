library (view_case_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;

  cell (view_case) {
    area : 9.3312;
    pin (a) {
      direction : input;
      capacitance : 0.6;
    }
    pin (b) {
      direction : input;
      capacitance : 0.6;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("55");
        }
        rise_transition (scalar) {
          values ("20");
        }
        fall_transition (scalar) {
          values ("18");
        }
      }
    }
  }
}
