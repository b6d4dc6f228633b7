library (slow_tree_early_output) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  current_unit : "1uA";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  /* the clock-to-output arc of q is 0.7 ns short of the netlist's at the slow corner */
  cell ("slow_tree") {
    area : 486.259;
    is_macro_cell : true;
    pin ("ck_core") {
      direction : input;
      clock : true;
      capacitance : 0.0049;
    }
    pin ("rst_n") {
      direction : input;
      capacitance : 0.0192;
      timing () {
        related_pin : "ck_core";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("3.25652"); }
      }
      timing () {
        related_pin : "ck_core";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.24489"); }
      }
    }
    pin ("d") {
      direction : input;
      capacitance : 0.0014;
      timing () {
        related_pin : "ck_core";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-0.10670"); }
        fall_constraint (scalar) { values ("-0.05859"); }
      }
      timing () {
        related_pin : "ck_core";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.20106"); }
        fall_constraint (scalar) { values ("0.18956"); }
      }
    }
    pin ("q") {
      direction : output;
      timing () {
        related_pin : "ck_core";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("3.0"); }
        rise_transition (scalar) { values ("0.1"); }
        cell_fall (scalar) { values ("3.0"); }
        fall_transition (scalar) { values ("0.1"); }
      }
    }
  }
}
