/* handshake outputs from registers, with the two forms of a clear arc */
library (handshake_view) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_voltage : 1.08;
  nom_temperature : 125;

  cell (handshake) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (resetn) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk";
        timing_type : recovery_rising;
        rise_constraint (scalar) { values ("0.30"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : removal_rising;
        rise_constraint (scalar) { values ("0.10"); }
      }
    }
    pin (valid) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.20"); }
        fall_constraint (scalar) { values ("0.20"); }
      }
    }

    /* clear written as a combinational arc with fall tables alone */
    pin (ready) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.50"); }
        cell_fall (scalar) { values ("0.50"); }
        rise_transition (scalar) { values ("0.10"); }
        fall_transition (scalar) { values ("0.10"); }
      }
      timing () {
        related_pin : "resetn";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_fall (scalar) { values ("0.60"); }
        fall_transition (scalar) { values ("0.10"); }
      }
    }

    /* clear written with Liberty's own type */
    pin (response) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.50"); }
        cell_fall (scalar) { values ("0.50"); }
        rise_transition (scalar) { values ("0.10"); }
        fall_transition (scalar) { values ("0.10"); }
      }
      timing () {
        related_pin : "resetn";
        timing_sense : positive_unate;
        timing_type : clear;
        cell_fall (scalar) { values ("0.60"); }
        fall_transition (scalar) { values ("0.10"); }
      }
    }
  }
}
