library (small_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  revision : "$Revision: 1.0 $";
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.2");
    index_2 ("0.001, 0.01");
  }
  cell (small_inv_1) {
    area : 5.4432;
    pin (A) {
      direction : input;
      capacitance : 0.0030;
      rise_capacitance : 0.0031;
      rise_capacitance_range (0.0031, 0.0031);
      fall_capacitance : 0.0029;
      fall_capacitance_range (0.0029, 0.0029);
    }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("0.050, 0.120", \
                  "0.080, 0.150");
        }
        cell_fall (delay_2x2) {
          values ("0.040, 0.100", \
                  "0.070, 0.130");
        }
      }
    }
  }
}
