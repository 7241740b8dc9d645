library (empty_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
}
