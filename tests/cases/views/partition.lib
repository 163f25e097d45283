library (case_partition) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  cell (ecr_partition) {
    area : 100.0;
    interface_timing : true;
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (data_in) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20.0"); }
        fall_constraint (scalar) { values ("20.0"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("5.0"); }
        fall_constraint (scalar) { values ("5.0"); }
      }
    }
  }
}
