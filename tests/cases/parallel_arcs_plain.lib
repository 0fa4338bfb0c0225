/* ============================================================================
   parallel_arcs_plain.lib : two unmarked arcs per output, merged on read
   ============================================================================ */

library (parallel_arcs) {
  delay_model                   : table_lookup;
  time_unit                     : "1ps";
  voltage_unit                  : "1v";
  current_unit                  : "1mA";
  pulling_resistance_unit       : "1kohm";
  leakage_power_unit            : "1pW";
  capacitive_load_unit (1,fF);
  input_threshold_pct_rise      : 50;
  input_threshold_pct_fall      : 50;
  output_threshold_pct_rise     : 50;
  output_threshold_pct_fall     : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process                   : 1.0;
  nom_temperature               : 0.0;
  nom_voltage                   : 0.77;
  lu_table_template (load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.0, 100.0");
  }

  cell (parallel_block) {
    area : 1.0;
    is_macro_cell : true;
    pin (clk) {
      direction   : input;
      clock       : true;
      capacitance : 1.0;
    }
    pin (d) {
      direction   : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("40.0"); }
        fall_constraint (scalar) { values ("40.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("30.0"); }
        fall_constraint (scalar) { values ("30.0"); }
      }
    }
    pin (a) {
      direction   : input;
      capacitance : 1.0;
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (load)       { index_1 ("1.0, 100.0"); values ("300.0, 300.0"); }
        rise_transition (load) { index_1 ("1.0, 100.0"); values ("10.0, 10.0"); }
        cell_fall (load)       { index_1 ("1.0, 100.0"); values ("310.0, 310.0"); }
        fall_transition (load) { index_1 ("1.0, 100.0"); values ("10.0, 10.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (load)       { index_1 ("1.0, 100.0"); values ("100.0, 100.0"); }
        rise_transition (load) { index_1 ("1.0, 100.0"); values ("10.0, 10.0"); }
        cell_fall (load)       { index_1 ("1.0, 100.0"); values ("110.0, 110.0"); }
        fall_transition (load) { index_1 ("1.0, 100.0"); values ("10.0, 10.0"); }
      }
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin  : "a";
        timing_sense : positive_unate;
        timing_type  : combinational;
        cell_rise (load)       { index_1 ("1.0, 100.0"); values ("60.0, 60.0"); }
        rise_transition (load) { index_1 ("1.0, 100.0"); values ("10.0, 10.0"); }
        cell_fall (load)       { index_1 ("1.0, 100.0"); values ("70.0, 70.0"); }
        fall_transition (load) { index_1 ("1.0, 100.0"); values ("10.0, 10.0"); }
      }
      timing () {
        related_pin  : "a";
        timing_sense : positive_unate;
        timing_type  : combinational;
        cell_rise (load)       { index_1 ("1.0, 100.0"); values ("20.0, 20.0"); }
        rise_transition (load) { index_1 ("1.0, 100.0"); values ("10.0, 10.0"); }
        cell_fall (load)       { index_1 ("1.0, 100.0"); values ("30.0, 30.0"); }
        fall_transition (load) { index_1 ("1.0, 100.0"); values ("10.0, 10.0"); }
      }
    }
  }
}
