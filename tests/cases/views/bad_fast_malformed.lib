/* test case of scripts/check_views.py: a fast view cut off in the middle */
library (case_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  lu_table_template (t2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("1, 10");
    index_2 ("0.5, 4");
  }
  cell (block) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (d) {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (t2) {
          index_1 ("1, 10");
          index_2 ("1, 10");
          values ("20, 